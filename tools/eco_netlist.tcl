# The layout tool's own command by which a routed design takes on a new netlist: registers, macros and
# ports get the new netlist's signals, cells that still serve stay, and new cells start beside their
# connections, unplaced in the legal sense. The functional ECO stage sources this hook.
update_netlist $::env(ECO_NETLIST)
