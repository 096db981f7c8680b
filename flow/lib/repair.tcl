# ELECTRICAL REPAIR
# A slew that met Liberty's limit on a stage's estimate could miss it once
# routed: in run r04 a placement buffer (BUFx5) drove 73 loads and reached
# 387 ps at SS against 320. Every repairing stage repairs slew and
# capacitance with margins. The flow sets no fanout limit: with one of 32,
# repair_design chained fanout buffers in series (first placement of run r05, -348 ps).
proc repair_electrical {} {
    repair_design -slew_margin $::repair(slew_margin_pct) -cap_margin $::repair(cap_margin_pct)
}
