# dmap synthesis hook (SYNTH_CANONICALIZE_TCL): keep every register of the RTL
#
# Without it, the flow's synthesis removes register bits that are constant or unread, and
# merges registers that the RTL duplicates to split fanout. Those registers of the RTL then
# have no partner in the netlist, and sign-off's comparison of the netlist with the RTL
# cannot match what they feed. The hook runs before the first clean-up, so that every
# register reaches the netlist under its own name.

yosys proc
yosys setattr -set keep 1 {t:$*dff*} {t:$*dlatch*}
