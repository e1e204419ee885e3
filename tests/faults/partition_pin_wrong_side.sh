# Plants a deliberate fault for the sign-off's fault check: the partition's settings put clk on the east
# edge, while its layout has it on the west edge. Usage: sh tests/faults/partition_pin_wrong_side.sh LEVEL
set -e
settings=flow/settings/$1.tcl
grep -q '^  clk west ' "$settings"
sed 's/^  clk west /  clk east /' "$settings" > "$settings.fault"
mv "$settings.fault" "$settings"
