set top      $::env(PROOF_TOP)
set original $::env(PROOF_ORIGINAL)
set mutant   $::env(PROOF_MUTANT)
set new_top  $::env(PROOF_NEW_TOP)
set params   $::env(PROOF_PARAMS)
set bad_state {}

proc elaborate {files top name} {
  global params
  yosys read_slang --top $top --ignore-timing --ignore-assertions {*}$params {*}$files
  yosys hierarchy -top $top
  yosys proc
  yosys flatten
  if {[info exists ::env(PROOF_CUT)] && $::env(PROOF_CUT) ne ""} {
    # The outputs of cut cells become free inputs.
    yosys delete t:$::env(PROOF_CUT)
  }
  yosys memory
  yosys opt_clean
  yosys rename $top $name
}

proc ports {selection} {
  lmap wire [yosys tee -q -s result.string select -list $selection] {lindex [split $wire /] end}
}

# BOTH COPIES
if {[info exists ::env(PROOF_WATCH)] && $::env(PROOF_WATCH) ne ""} {
  # One copy only, with a flag that the patch adds and that must never rise.
  elaborate $mutant $new_top $new_top
  yosys delete -output
  yosys expose w:$::env(PROOF_WATCH)
  set bad_state -miter
} elseif {[info exists ::env(PROOF_MITER)] && $::env(PROOF_MITER) ne ""} {
  # A wrapper of its own feeds the mutant inputs that the original lacks.
  set miter_top [file rootname [file tail $::env(PROOF_MITER)]]
  yosys read_slang --top $miter_top --ignore-timing {*}$params {*}$original {*}$mutant $::env(PROOF_MITER)
  yosys hierarchy -top $miter_top
  yosys proc
  yosys flatten
  yosys memory
  yosys opt_clean
} else {
  elaborate $original $top original
  yosys design -stash original
  elaborate $mutant $new_top mutant
  yosys design -stash mutant
  yosys design -copy-from original -as original original
  yosys design -copy-from mutant -as mutant mutant

  # ADDED PORTS
  # A newer release may add ports. Its added inputs are held at 0, and each
  # added output is compared with a constant 0 in the original.
  set original_inputs  [ports original/i:*]
  set original_outputs [ports original/o:*]
  foreach port [ports mutant/i:*] {
    if {$port ni $original_inputs} {
      yosys delete -port mutant/w:$port
      yosys connect -set $port 0 mutant
    }
  }
  foreach port [ports mutant/o:*] {
    if {$port ni $original_outputs} {
      set width 1
      regexp {wire width (\d+)} [yosys tee -q -s result.string dump mutant/w:$port] -> width
      yosys add -output $port $width original
      yosys connect -set $port 0 original
    }
  }

  yosys miter -equiv -flatten -make_assert original mutant miter
  yosys hierarchy -top miter
}

# MODEL
# Every register starts at zero in both copies. Clocks and asynchronous
# resets become inputs sampled at each step, so any order of edges is covered.
yosys setundef -zero -init
yosys clk2fflogic
yosys opt_clean
yosys setundef -undriven -anyseq
yosys opt -fast
yosys techmap
yosys opt -fast
yosys dffunmap
yosys aigmap
yosys opt_clean
yosys stat
yosys write_aiger -zinit {*}$bad_state $::env(PROOF_AIG)
