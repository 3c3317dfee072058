#!/usr/bin/env bash
# ------------------------------------------------------------------
# python_packages.sh  Pinned Python packages into a folder of the build
# ------------------------------------------------------------------

# Arguments: REQUIREMENTS FOLDER. Installs the pinned packages of
# REQUIREMENTS from PyPI into FOLDER for the python3 on PATH, unless
# FOLDER already holds that same file, and then imports each of them from
# FOLDER alone. Runs that start together take turns on a lock.

set -u

if [ $# -ne 2 ]; then
    echo "FAIL  python-packages: usage: python_packages.sh REQUIREMENTS FOLDER"
    exit 2
fi
requirements=$1
folder=$2

if [ ! -f "$requirements" ]; then
    echo "FAIL  python-packages: $requirements not found"
    exit 1
fi
if ! command -v python3 > /dev/null 2>&1; then
    echo "FAIL  python-packages: command python3 not found"
    exit 1
fi

# Every line names one package at one version
packages=()
while read -r line; do
    line=${line%%#*}
    line=${line//[[:space:]]/}
    [ -z "$line" ] && continue
    package=${line%%==*}
    version=${line#*==}
    if [ "$package" = "$line" ] || [ -z "$version" ] || [ -z "$package" ]; then
        echo "FAIL  python-packages: $requirements: '$line' is not pinned as NAME==VERSION"
        exit 1
    fi
    packages+=("$package==$version")
done < "$requirements"
if [ ${#packages[@]} -eq 0 ]; then
    echo "FAIL  python-packages: $requirements pins no package"
    exit 1
fi

mkdir -p "$(dirname "$folder")"
folder=$(cd "$(dirname "$folder")" && pwd)/$(basename "$folder")
exec 9> "$folder.lock"
if ! flock -w 1200 9; then
    echo "FAIL  python-packages: $folder.lock held for 20 minutes"
    exit 1
fi

if ! cmp -s "$requirements" "$folder/requirements.txt"; then
    rm -rf "$folder"
    echo "INFO  python-packages: installing $requirements from PyPI into $folder"
    if ! timeout 900 python3 -m pip install --disable-pip-version-check --no-input --no-cache-dir \
            --target "$folder" -r "$requirements" > "$folder.log" 2>&1; then
        tail -n 5 "$folder.log"
        echo "FAIL  python-packages: pip could not install $requirements, see $folder.log"
        rm -rf "$folder"
        exit 1
    fi
    cp "$requirements" "$folder/requirements.txt"
fi

# Each pinned package must import from the folder, at its pinned version
status=0
for pin in "${packages[@]}"; do
    package=${pin%%==*}
    version=${pin#*==}
    found=$(PYTHONPATH="$folder" python3 -c "import $package; print($package.__version__, $package.__file__)" 2>&1 | tail -n 1)
    case $found in
    "$version $folder/"*) ;;
    *)
        echo "FAIL  python-packages: $package from $folder gives '$found', not $version from that folder"
        status=1
        ;;
    esac
done

if [ "$status" -eq 0 ]; then
    echo "PASS  python-packages: $requirements in $folder"
fi
exit $status
