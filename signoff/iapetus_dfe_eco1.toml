# Iapetus-DFE sign-off configuration, revision eco1 (damped soft refresh)

# The [frozen] table and the cell goal are written by the eco1 round (flow/scripts/eco_frozen.py) from its
# own list of changes: see the end of this file.
include = ["signoff/iapetus_dfe.limits.toml", "build/flow/results/ihp-sg13g2/iapetus_dfe/eco1/eco1_frozen.toml"]
name = "iapetus_dfe_eco1"
design = "build/eco/eco1/design.json"
patience = 4

# The database to judge: the revision's, made by its ECO script from the base's routed database
[vars]
stage = "6_final"
variant = "eco1"

[files]
synth = "build/flow/results/ihp-sg13g2/iapetus_dfe/eco1_synth/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/iapetus_dfe/$variant/$stage.odb"
gds = "build/flow/results/ihp-sg13g2/iapetus_dfe/$variant/6_final.gds"

# Decks: the kit's main rules. Its extra rules are left out, as a release of over 10,000 cells leaves them out;
# on the first routed GDS two of their six parts had not finished after 2 h 20 min (runs/2026-12-23-first-route.rst).
[decks]
extra_rules = false

# Memories
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/iapetus_dfe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iapetus_dfe.shift.sdc"]

# Scan is stitched during implementation
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added after synthesis; the functional mode holds the test inputs low"

# Asynchronous inputs and the APB bridge
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through dfe_reset_sync in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.bridge_req", "u_regs.bridge_ack"]
reason = "four-phase bridge handshake: the request into the core and the acknowledge back, two flip-flops each (dfe_sync)"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2"]
reason = "the APB side samples the released core reset level through dfe_sync, so that a transfer to a core in reset is refused"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.bridge_address", "u_apb_slave.bridge_write", "u_apb_slave.bridge_wdata"]
reason = "request fields are held from the request's rise until the acknowledge has returned, and the core samples them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.bridge_rdata"]
reason = "read data is held while the acknowledge is high, and the APB side samples it only after the synchronized acknowledge"

# Inputs that the interface ignores
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers are 32-bit words on word addresses, so the byte offset is ignored"

[[allow]]
what = "unread_input"
names = ["s_axis_tap_tdata[11]", "s_axis_tap_tdata[12]", "s_axis_tap_tdata[13]", "s_axis_tap_tdata[14]", "s_axis_tap_tdata[15]"]
reason = "bits 15 to 11 of a tap word are a zero field that the tap table ignores"

# Layout against the signed-off base
# The included [frozen] table keeps ports, pins, pin order, outline, clock tree and placement of the start
# database. Its exceptions are the round's own list of the cells that it removed, moved (legalized after a
# resize) or renamed, and of the new flip-flops, each by its exact name, so that frozen fails on any change that
# the round did not record, and on a recorded change that did not happen. Its goal holds cells added plus cells
# moved at or below 400. Name patterns served less well: the flow's buffer names that a round moves differ
# from one build to the next, and sign-off fails an exception that matches nothing.
