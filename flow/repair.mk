# Settings of the repair rounds after the final stage (flow.mk)

# Sign-off takes the slow corner with maximum RC and the fast corner with minimum RC: the flow's extraction,
# with the capacitance unit of its SPEF at 1.12 and 0.88 pF. Each round reads its source's 6_final.spef so.
ECO_SLOW_C_SCALE = 1.12
ECO_FAST_C_SCALE = 0.88
