# Run as: gatesyn tools/mutant_synth.tcl with the words of tools/synth.tcl.
# A macro replaced by its behaviour is a memory of up to 8192 bits, above the default limit.
set_memory_limit 8192
source [file join [file dirname [info script]] synth.tcl]
