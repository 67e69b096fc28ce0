# Settings of the repair stage after the final stage (flow.mk)

# Sign-off takes the slow corner with maximum RC and the fast corner with minimum RC: the flow's extraction,
# with the capacitance unit of its SPEF at 1.12 and 0.88 pF. The repair stage reads each extraction so.
REPAIR_SLOW_C_SCALE = 1.12
REPAIR_FAST_C_SCALE = 0.88

# An SRAM output over this share of its 64 fF limit on the stage's extraction gets its buffer moved in front of
# the pin. The extraction read 64.51 fF on one output at a48a36a, as sign-off did, while the resizer's list of
# violators held none; the next outputs read 58.8 and 52.6 fF.
export REPAIR_SRAM_CAP_RATIO = 0.9
# An SRAM input over this share of the slow view's 0.5952 ns slew limit, on a net that an ECO round changed,
# gets its driver sized up in the round (eco_routed.tcl). The eco1 round of a48a36a left one at 0.603 ns.
export REPAIR_SRAM_SLEW_RATIO = 0.9

# Setup margin of the repair stage. Release 1.1's stage repaired setup to 0.1 ns; its routed database read
# +0.11 ns before repair and sign-off read +0.103 ns at the slow corner (run of record at b9c1ee7), against
# release 1.0's +0.395 ns: no path was taken further than the margin. 0.45 ns is the tree stage's gate skew
# target (config.mk), 0.05 ns above release 1.0's figure for the difference between this stage's extraction and
# sign-off's.
export REPAIR_SETUP_MARGIN = 0.45

# Hold margin of the repair stage, apart from the tree stage's HOLD_SLACK_MARGIN (0.05 ns). With 0.05 ns here,
# release 1.1's stage held scan_in[11] into a_write_data_q[30] at 0.047 ns on its own extraction and sign-off
# read 0.032 ns at the fast corner (run of record at b9c1ee7): 15 ps lie between the two extractions on the
# block's shortest paths, and sign-off read 82 endpoints under 0.07 ns. 0.07 ns takes those 20 ps as well.
export REPAIR_HOLD_MARGIN = 0.07
