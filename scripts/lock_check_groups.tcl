# path groups of the carrier loop that the lock check touches, for scripts/worst_paths.tcl
# (PATH_GROUPS): the phase update into loop_phase, the loop_freq D pins behind the
# check's load multiplexer, the check itself from the pass's slicer distance to
# loop_freq (no such path where the RTL has no check), and the rotation stage of the
# equalizer's front, whose pass window reads fill
set groups {
  {whole design} {}
  {phase update} {-to {registers {u_dfe.loop_phase*}}}
  {loop_freq D} {-to {registers {u_dfe.loop_freq*}}}
  {lock check} {-from {registers {u_dfe.distance*}} -to {registers {u_dfe.loop_freq*}}}
  {rotation stage} {-to {registers {u_dfe.g_turn_*}}}
}
set bounded {}
