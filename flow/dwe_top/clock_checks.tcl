# CLOCK TREE CHECKS
# Checks that the tree stage makes on its own result, in a file of their own, so that a self-test can run
# them on a database that breaks them (check-clock-guard-damaged).

# The core mux drives the tree's buffer at its output and nothing else.
proc check_core_mux_output {mux_cell} {
  set net [[$mux_cell findITerm Y] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] != $mux_cell} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength $loads] != 1 || ![string match test_clocks.core_mux.output_buffer*/A [lindex $loads 0]]} {
    utl::error FLW 852 "the core mux drives [llength $loads] loads, not the output buffer alone:\
      [lrange $loads 0 3]"
  }
  return $net
}
