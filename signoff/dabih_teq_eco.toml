include = "signoff/dabih_teq_eco.limits.toml"
design = "build/dabih_teq_fix/src/design.json"

# implementation

[files]
synth = "build/dabih_teq_fix/1_synth.v"
def = "build/dabih_teq_eco/9_final.def"
gds = "build/dabih_teq_eco/9_final.gds"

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

# changes against the routed metal-only revision

[frozen]
start = "build/dabih_teq_fix/9_final.def"
keep = ["logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = [
  "smp_*",
  "input51", "input52", "input53", "input54", "input55", "input56", "input57", "input58",
  "input59", "input60", "input61", "input62", "input63", "input64", "input65", "input66",
  "input67", "input68", "input69", "input70", "input71", "input72", "hold11256", "output130",
]
reason = "the 24 sample-in pins move from the west edge to the north edge, and the cells on each port net move with it to the top row under the pin (the names are those of the port buffers of the base layout, which the revision keeps; the antenna diode on smp_q[6] moves too, which the check does not count as a change)"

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
