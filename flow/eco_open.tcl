# mimo_det: opening a routed stage for the ECO and its timing report
#
# The port delays name the register at the clock's mean arrival as their
# reference pin, and that register is chosen when the constraints are read.
# open_stage reads them before any parasitics. On full-2's ECO database a
# session opened that way read hold -0.089 ns at llr_tone[3], against a
# register that is off the mean once the extracted wires are in; read after
# the extraction, the constraints gave +0.046 ns, the ECO session's own
# figure. These sessions therefore open the stage with no constraints and
# read them once, after the extracted parasitics.

proc open_stage_unconstrained {stage} {
  global func_sdc
  set constraints $func_sdc
  set func_sdc [file join [stage_dir eco] unconstrained.sdc]
  close [open $func_sdc w]
  open_stage $stage
  set func_sdc $constraints
}
