# Setup repair on placement parasitics, ahead of legalization

source flow/common/rebuffer_chains.tcl

# The chip's reset nets get their own trees ahead of the repair
if {[[ord::get_db_block] getName] eq "katun_chip"} {
  source flow/chip/reset_tree.tcl
}

# The platform holds sizing to cells of one footprint, which leaves out most
# drive strengths, so this repair runs without that limit. It stops after 600
# moves, since the paths left then are long in the RTL and the repair after
# the clock tree sees them with better parasitics.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 25 -max_iterations 600 -skip_last_gasp -verbose

# Buffer chains out, then sizing alone on what they held up
remove_rebuffer_chains
repair_timing -setup -setup_margin 0.05 -repair_tns 25 -max_iterations 300 -skip_buffering -skip_last_gasp -verbose

global_connect
