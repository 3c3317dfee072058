#!/usr/bin/env bash
# ------------------------------------------------------------------
# doubled_netlist.sh  Netlist copy that counts every cell twice
# ------------------------------------------------------------------

# Bad input for the utilization check: the starting utilization read
# from this copy is twice the real one.
set -e
cat "$1" "$1" > "$2"
