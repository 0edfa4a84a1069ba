# Avulsion-XCOR cut revision
include = "signoff/xcor_cut.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/orfs/results/sky130hd/xcor/base/1_2_yosys.v"
odb = "build/flow/cut/final.odb"
gds = "build/flow/cut/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xcor_func.sdc", "constraints/xcor_func_use.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xcor_shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/flow/kit/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# ports that the specification's budgets leave open
# Clocks, resets and test pins get the same driver as every other port.
[[timing.port]]
name = "clk"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "ring_clk"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "rst_n"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "ring_rst_n"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "test_mode"
driver = "sky130_fd_sc_hd__buf_4"

# In functional use the scan ports are timed like the station streams; scan_in[8] and
# scan_out[8], on ring_clk, have the ring budget in the SDC, which is looser than this bound.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# In shift the functional ports keep their functional budgets, with ring ports at 16 ns of 40.
[[timing.port]]
name = "sta_*"
modes = ["shift"]
input_ns = [0.0, 5.3]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "pair_*"
modes = ["shift"]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "ro_*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "dm_*"
modes = ["shift"]
input_ns = [0.0, 7.3]
output_ns = [0.0, 7.3]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Both revisions are laid out from one stitched netlist, which the layout may only buffer and resize.
[frozen]
start = "build/flow/scan/xcor_scan.v"
keep = ["logic", "ports"]
reason = "the scan-stitched netlist is frozen for both revisions"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched once after synthesis; the RTL declares the scan ports and ties scan_out low"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted at once and released through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in test_mode each domain's reset follows its pin through the bypass multiplexer after the synchronizer, and both pins are held high through shift"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "held low in functional use and constant through a test"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.config_req", "u_config_cdc.config_ack", "u_config_cdc.status_req", "u_config_cdc.status_ack"]
reason = "four-phase handshake requests and acknowledges between ring_clk and clk"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.hold_*", "u_config_cdc.status_hold"]
reason = "held stable by the sender while its request is high, and taken by the receiver only after the synchronized request"

# SRAM pins
[[timing.macro_pin]]
name = [
  "u_delay_buffer/g_macro[0].u_ram/u_sram/addr0[*]",
  "u_delay_buffer/g_macro[0].u_ram/u_sram/addr1[*]",
  "u_delay_buffer/g_macro[0].u_ram/u_sram/wmask0[*]",
  "u_delay_buffer/g_macro[1].u_ram/u_sram/addr0[*]",
  "u_delay_buffer/g_macro[1].u_ram/u_sram/addr1[*]",
  "u_delay_buffer/g_macro[1].u_ram/u_sram/wmask0[*]",
  "u_delay_buffer/g_macro[2].u_ram/u_sram/addr0[*]",
  "u_delay_buffer/g_macro[2].u_ram/u_sram/addr1[*]",
  "u_delay_buffer/g_macro[2].u_ram/u_sram/wmask0[*]",
  "u_delay_buffer/g_macro[3].u_ram/u_sram/addr0[*]",
  "u_delay_buffer/g_macro[3].u_ram/u_sram/addr1[*]",
  "u_delay_buffer/g_macro[3].u_ram/u_sram/wmask0[*]",
  "u_bank_0/u_bank/u_sram/addr0[*]",
  "u_bank_0/u_bank/u_sram/addr1[*]",
  "u_bank_0/u_bank/u_sram/wmask0[*]",
  "u_bank_1/u_bank/u_sram/addr0[*]",
  "u_bank_1/u_bank/u_sram/addr1[*]",
  "u_bank_1/u_bank/u_sram/wmask0[*]",
  "u_bank_2/u_bank/u_sram/addr0[*]",
  "u_bank_2/u_bank/u_sram/addr1[*]",
  "u_bank_2/u_bank/u_sram/wmask0[*]",
  "u_bank_3/u_bank/u_sram/addr0[*]",
  "u_bank_3/u_bank/u_sram/addr1[*]",
  "u_bank_3/u_bank/u_sram/wmask0[*]",
]
reason = "the kit's SRAM views limit address and write-mask slew to 0.04 ns, the edge of their characterization, which no sky130_fd_sc_hd driver meets; held to the SDC's 0.75 ns"

# committed hand-off views, copied by make views-commit
[[rebuilt]]
committed = "views/cut/*.lib"
built = "build/flow/cut/views/*.lib"

[[rebuilt]]
committed = "views/cut/*.lef"
built = "build/flow/cut/views/*.lef"

[[rebuilt]]
committed = "views/cut/*.sdc"
built = "build/flow/cut/views/*.sdc"
