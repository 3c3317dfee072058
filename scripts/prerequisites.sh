#!/usr/bin/env bash
# ------------------------------------------------------------------
# prerequisites.sh  Commands, modules and kits a full build needs
# ------------------------------------------------------------------

# Arguments: --command NAME, --module PYTHON:MODULE, --folder PATH,
# any number of each. Every missing item is named, and any one fails.

set -u
missing=0
checked=0

while [ $# -gt 0 ]; do
    kind=$1
    item=${2:-}
    shift 2 || { echo "FAIL  prerequisites: $kind has no value"; exit 2; }
    checked=$((checked + 1))

    case $kind in
    --command)
        if ! command -v "$item" > /dev/null 2>&1; then
            echo "FAIL  prerequisites: command $item not found"
            missing=$((missing + 1))
        fi
        ;;
    --module)
        python=${item%%:*}
        module=${item#*:}
        if ! "$python" -c "import $module" > /dev/null 2>&1; then
            echo "FAIL  prerequisites: Python module $module not found by $python"
            missing=$((missing + 1))
        fi
        ;;
    --folder)
        if [ ! -d "$item" ]; then
            echo "FAIL  prerequisites: folder $item not found"
            missing=$((missing + 1))
        fi
        ;;
    *)
        echo "FAIL  prerequisites: unknown argument $kind"
        exit 2
        ;;
    esac
done

if [ "$checked" -eq 0 ]; then
    echo "FAIL  prerequisites: nothing to check"
    exit 2
fi

if [ "$missing" -ne 0 ]; then
    echo "FAIL  prerequisites: $missing of $checked missing"
    exit 1
fi

echo "PASS  prerequisites: $checked of $checked found"
