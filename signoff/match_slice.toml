include = "signoff/match_slice.limits.toml"
design = "design.json"

[files]
synth = "build/pnr/results/asap7/match_slice/base/1_2_yosys.v"
odb = "build/pnr/results/asap7/match_slice/base/6_final.odb"
gds = "build/pnr/results/asap7/match_slice/base/6_final.gds"

# MACROS
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x34"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc", "flow/constraints/common.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc", "flow/constraints/common.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after placement"

# CROSSINGS
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["in_valid", "in_data", "in_keep", "in_sop", "in_eop", "in_lane", "in_context", "in_config", "out_ready"]
reason = "ingress and egress inputs in shift mode, which gives them no budget: scan_en is high there, so every register that they reach takes its scan input; the search holds scan_en at 0"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_fifo.write_gray_q", "g_lane[*].u_fifo.write_count_q", "g_lane[*].u_fifo.read_gray_q", "g_lane[*].u_fifo.read_count_q", "u_demux.drop_gray_q", "drop_gray"]
reason = "Gray-coded FIFO pointers and ingress drop count; synthesis shares each pointer's top bit with its binary count"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_core.meta_q", "u_core_reset_pkt.meta_q"]
reason = "asynchronous core reset pin, synchronized in each domain"

[[crossing]]
scheme = "reset"
from = ["pkt_rst_n"]
to = ["u_pkt_reset_core.meta_q", "u_pkt_reset_pkt.meta_q"]
reason = "asynchronous packet reset pin, synchronized in each domain"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_fifo.g_entry[*].word_q"]
reason = "FIFO words, read on core_clk only at entries that the synchronized write pointer has passed"
