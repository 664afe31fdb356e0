# Matcher instance without parameters

# The hardened matcher is built at the core's NCLASS, and the netlist readers
# take no parameters on a macro instance, so those of u_match are dropped.
setparam -unset NCLASS -unset i -unset j t:katun_match
