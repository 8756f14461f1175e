# OPS AND STALLS IN THEIR OWN CYCLE
# The registers u_issue.ev_op_issued$_SDFF_PN0_ and u_issue.ev_stall$_SDFF_PN0_ stay in place
# and keep driving their scan chain. The counters read the events from new gates ahead of them
# instead. Both counter enables (_79665_/A2 for OPS, _79666_/A2 for STALLS) read the registers'
# QN, so the events reach them inverted.
#
# ev_op_issued D = NOR2(_31382_, _41605_), with _31382_ = OR2(reset, _13782_) and _13782_ the
#   inverted take, so without the reset term the event is NOR2(_13782_, _41605_).
# ev_stall D = OA211(_13782_, _41605_, _41606_, not reset), where _41606_ is 1 while some
#   thread has an op at its queue head. An AO22 gives (_13782_ OR _41605_) AND _41606_ in one
#   gate.
# Each event is decided beside the issue logic and inverted there by a strong inverter, which
# drives the whole wire to the counter gates at the east edge.

# NEW GATES
#     output          kind       inputs
gate  eco_stall       mux        A1=_13782_ A2=_41606_ B1=_41605_ B2=_41606_
gate  eco_issued      nor        A=_13782_ B=_41605_
gate  eco_stall_n     driver     A=eco_stall
gate  eco_issued_n    driver     A=eco_issued

# MOVED PINS
# Both enables leave the repair buffers that carried the registered events across the die
# (place4838 for OPS, place4837 and place4836 for STALLS). The buffers keep their inputs and
# drive nothing.
#     pin             from       to
move  _79665_/A2      net4838    eco_issued_n
move  _79666_/A2      net4836    eco_stall_n
