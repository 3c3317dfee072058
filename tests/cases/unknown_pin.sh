#!/bin/sh
# ------------------------------------------------------------------
# unknown_pin.sh  Pin-order file naming a pin the layout lacks
# ------------------------------------------------------------------
sed 's/rx_clk0 rx_rst_n0/rx_clk0 rx_rst_n9/' "$1" > "$2"
grep -q rx_rst_n9 "$2"
