# Layer adjustments for global route
#
# The floorplan set the platform's 0.25 on every layer. Detailed route of
# run flow-4 failed at M2 pin access, so global route keeps more of M2 and
# some of M3 free for it, and takes the long wires up to M4 and above.
#
# Over the macro fields M1 to M4 are blocked, so every net from the logic to
# a macro column behind another crosses it on M6, the only horizontal layer
# left. With 0.25 of M6 held back, global route sent clock nets round the
# west field's columns: in run flow-7 one leaf net of the free clock ran over
# 536.9 um for a 68 by 41 um spread, and the flip-flops' arrival spread over
# about 420 ps at FF before repair. With 0.05 on M6, a global route of the
# same tree routed that net over 151.6 um and spread the flip-flops over
# 95.7 ps.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35

# Detailed route of run flow-15 left 32,063 violations after its first pass,
# about 24,000 of them on M2 and M3 (end-of-line keep-out, spacing and shorts
# at pin access), and took 3 h 59 min. Its global route used 49% of M2 and
# 47% of M3 but 22% of M5 and 2.5% of M7 (run flow-17, the same settings).
# GRT_PIN_LAYERS=1 keeps more of M2 and M3 for pin access and moves the long
# wires up (run flow-18).
if {[info exists ::env(ITP_GRT_PIN_LAYERS)] && $::env(ITP_GRT_PIN_LAYERS)} {
  set_global_routing_layer_adjustment M2 0.60
  set_global_routing_layer_adjustment M3 0.50
}
set_global_routing_layer_adjustment M4-M5 0.25
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.25

# Repair hold at global route to its own margin (backend.mk)
set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_SLACK_MARGIN)

# Repair slew at global route with 32% of margin (SLEW_MARGIN is 20 in the
# other stages). In run flow-14, detailed route raised the slew of pins over
# 250 ps by 1.12 to 1.17 times their global-route estimate (median at SS and
# at FF) and by up to 1.39 at SS and 1.47 at FF: the 30 loads of one net
# went from 240 ps at global route to 324 ps at FF, over the 0.32 ns limit,
# and no threshold-voltage swap reaches a slew that the wire sets. 32% leaves
# an estimate of at most 218 ps, which 1.47 times takes to 320 ps.
set ::env(SLEW_MARGIN) 32
