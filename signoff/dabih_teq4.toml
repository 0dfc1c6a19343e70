include = "signoff/dabih_teq4.limits.toml"
name = "dabih_teq4"
design = "build/dabih_teq4/src/design.json"

# implementation

[files]
synth = "build/dabih_teq4/1_synth.v"
def = "build/dabih_teq4/9_final.def"
gds = "build/dabih_teq4/9_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[timing.macro_pin]]
name = ["u_sample_store.u_bank_*.u_macro/A_DOUT*", "u_ext_store.u_bank_*.u_macro/A_DOUT*"]
reason = "the SRAM's Liberty gives the data outputs a max_capacitance of 6.4e-14 in a library whose unit is 1 pF, which the timer reads as zero where the data sheet means 64 fF, so these pins are held to the design limit of the constraints and the flow keeps their load under 64 fF"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clock-domain crossings

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so the tester drives the resets of every flop directly"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.port_req", "u_cfg_port.done"]
reason = "request and acknowledge of the four-phase register handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_sync.stage_2", "u_cfg_rst_sync.stage_2"]
reason = "each released reset is seen in the other domain through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.port_we", "u_cfg_port.port_addr", "u_cfg_port.port_wdata", "u_cfg_port.read_data"]
reason = "held stable while the synchronized request or acknowledge that loads them is up"

# scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops and are stitched into nine chains after the first placement"
