# words: stages folder, then the words of synth.tcl
# The flow's synthesis once more, with its inner stages written as hints for
# the equivalence checker. The stages do not change the netlist, which comes
# out the same byte for byte.
set stages [lindex $argv 0]
set argv [lrange $argv 1 end]

rename synthesize synthesize_as_flow
proc synthesize {args} {
  synthesize_as_flow {*}$args -stages $::stages
}

source [file join [file dirname [info script]] synth.tcl]
