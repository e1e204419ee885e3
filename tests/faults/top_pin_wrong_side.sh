# Plants a deliberate fault for the sign-off's fault check: rst_n moves from the west group of the pin file
# to the end of the south edge, where the layout does not have it.
set -e
pins=flow/top/aare_bin.pins
grep -q '^west M4 clk rst_n$' "$pins"
sed -e 's/^west M4 clk rst_n$/west M4 clk/' -e 's/^\(south M5 lw3_valid .*\)$/\1 rst_n/' "$pins" > "$pins.fault"
mv "$pins.fault" "$pins"
