include = "signoff/foggia.limits.toml"
design = "design.json"
patience = 4

# the folder of the final database and GDS; another layout of the same netlist is judged with
# -D layout=FOLDER
[vars]
layout = "build/foggia"

[files]
synth = "build/foggia/1_synth.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# pad cells come with the IO library of each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# output pads drive the board
[[timing.macro_pin]]
name = [
  "u_pad_mod_clk0/pad",
  "u_pad_mod_clk1/pad",
  "u_pad_htx_clk/pad",
  "u_pad_htx_frame/pad",
  "u_pad_fault_n/pad",
  "gen_htx_data[*].u_pad/pad",
  "gen_gate[*].u_pad_high/pad",
  "gen_gate[*].u_pad_low/pad",
]
reason = "each output pad (sg13g2_IOPadOut16mA) drives the board's 10 pF, the load of the board constraints, above the 2.10 / 4.21 / 6.50 pF limit in the pad's Liberty; its delay tables reach 15 pF"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

# the workload's sustained window, in which all four axes evaluate, captures write and the estimator runs
[power]
workload = "test=workload"
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"

# clk and hclk are independent, and mod_clk0, mod_clk1 and htx_clk are generated from them, so no related_clocks

# trip inputs
[[crossing]]
scheme = "synchroniser"
from = ["trip_n"]
to = ["u_core.g_axis[*].u_gate_drive.u_trip_sync.stage1"]
reason = "each asynchronous trip pin enters the two-flop synchronizer of its gate drive"

# fifo pointers and flush handshake
[[crossing]]
scheme = "synchroniser"
from = [
  "u_core.u_cmd_fifo.write_gray",
  "u_core.u_cmd_fifo.read_gray",
  "u_core.u_rsp_fifo.write_gray",
  "u_core.u_rsp_fifo.read_gray",
  "u_core.u_cmd_fifo.write_request",
  "u_core.u_cmd_fifo.write_ack",
  "u_core.u_cmd_fifo.read_request",
  "u_core.u_cmd_fifo.read_ack",
  "u_core.u_rsp_fifo.write_request",
  "u_core.u_rsp_fifo.write_ack",
  "u_core.u_rsp_fifo.read_request",
  "u_core.u_rsp_fifo.read_ack",
]
reason = "Gray-coded pointers and the flush request and acknowledge levels, each bit through its own two-flop synchronizer"

# fifo words
[[crossing]]
scheme = "qualified"
from = ["u_core.u_cmd_fifo.memory", "u_core.u_rsp_fifo.memory"]
reason = "a word is read only once the synchronized write pointer has passed it, and is not written again until the synchronized read pointer has passed it"

# core reset, sampled as data
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_core.u_reset_core.stage1"]
modes = ["func"]
reason = "the core reset is asserted and released through two flops clocked by clk"

# link receiver reset, sampled as data
[[crossing]]
scheme = "synchroniser"
from = ["hrst_n"]
to = ["u_core.u_reset_link.stage1"]
modes = ["func"]
reason = "the receiver and the command FIFO's write side are reset and released through two flops clocked by hclk"

# gate and host link resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "hrst_n"]
modes = ["func"]
reason = "asserted at once and released through the two flops of the gate and host reset synchronizers"

# resets in shift
[[crossing]]
scheme = "other"
from = ["rst_n", "hrst_n"]
modes = ["shift"]
reason = "test_mode takes every synchronized reset from its pad, so that shifting through the synchronizer stages never clears the chains. The tester holds both resets high while it shifts."

# scan chains
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the chains are stitched after global placement, from the hrx_data pins through the test multiplexers in front of htx_data, which the RTL already has. Both test pins are low in functional mode."

# registers merged or removed by synthesis
[[retimed]]
registers = [
  "u_core.cap_addr[1]",
  "u_core.cap_addr[2]",
  "u_core.cap_addr[3]",
  "u_core.cap_addr[4]",
  "u_core.cap_addr[5]",
  "u_core.cap_addr[6]",
  "u_core.cap_addr[7]",
  "u_core.cap_addr[9]",
  "u_core.cap_axis[1]",
  "u_core.cap_rvalid",
  "u_core.cap_valid_pipe[0]",
  "u_core.cap_valid_pipe[1]",
  "u_core.comb_step[0]",
  "u_core.comb_step[1]",
  "u_core.comb_step[2]",
  "u_core.g_axis[0].u_capture.strobe",
  "u_core.host_addr[7]",
  "u_core.host_axis[0]",
  "u_core.host_axis[1]",
  "u_core.host_rvalid",
  "u_core.u_coef_arbiter.host_valid_pipe[0]",
  "u_core.u_coef_arbiter.host_valid_pipe[1]",
  "u_core.u_coef_update.product[24]",
  "u_core.u_estimator.adder_a[39]",
  "u_core.u_estimator.adder_a[40]",
  "u_core.u_estimator.adder_a[41]",
  "u_core.u_estimator.adder_a[42]",
  "u_core.u_estimator.adder_a[43]",
  "u_core.u_estimator.adder_a[44]",
  "u_core.u_estimator.adder_a[45]",
  "u_core.u_estimator.adder_a[46]",
  "u_core.u_estimator.adder_a[48]",
  "u_core.u_reg_file.response_address[0]",
  "u_core.u_reg_file.response_address[1]",
  "u_core.u_reg_file.response_address[2]",
  "u_core.u_reg_file.response_address[3]",
  "u_core.u_reg_file.response_address[4]",
  "u_core.u_reg_file.response_address[5]",
  "u_core.u_reg_file.response_address[6]",
  "u_core.u_reg_file.response_address[7]",
  "u_core.u_reg_file.response_address[8]",
  "u_core.u_reg_file.response_address[12]",
  "u_core.u_reg_file.response_half",
  "u_core.u_sequencer.active",
  "u_core.u_sequencer.gen_first[0].u_first.penalty_table[18]",
  "u_core.u_sequencer.slot[0]",
  "u_core.u_sequencer.slot[1]",
  "u_core.u_sequencer.slot[2]",
  "u_core.u_sequencer.slot[3]",
  "u_core.u_sequencer.slot[4]",
  "u_core.u_sequencer.u_predictor.active_history[0]",
  "u_core.u_sequencer.u_predictor.active_history[1]",
  "u_core.u_sequencer.u_predictor.active_history[2]",
  "u_core.u_sequencer.u_predictor.angle_offset[0]",
  "u_core.u_sequencer.u_predictor.angle_offset[1]",
  "u_core.u_sequencer.u_predictor.angle_offset[2]",
  "u_core.u_sequencer.u_predictor.angle_offset[3]",
  "u_core.u_sequencer.u_predictor.control[18]",
  "u_core.u_sequencer.u_predictor.control[47]",
  "u_core.u_sequencer.u_predictor.control[49]",
  "u_core.u_sequencer.u_predictor.control[55]",
  "u_core.u_sequencer.u_predictor.control[57]",
  "u_core.u_sequencer.u_predictor.control[59]",
  "u_core.u_sequencer.u_predictor.control[63]",
  "u_core.u_sequencer.u_predictor.finished[18]",
  "u_core.u_sequencer.u_predictor.gen_rotator[1].operation[18]",
  "u_core.u_sequencer.u_predictor.gen_rotator[1].post_x[0]",
  "u_core.u_sequencer.u_predictor.gen_rotator[1].post_x[1]",
  "u_core.u_sequencer.u_predictor.gen_rotator[1].post_x[2]",
  "u_core.u_sequencer.u_predictor.gen_rotator[1].post_x[3]",
  "u_core.u_sequencer.u_predictor.gen_rotator[1].post_x[4]",
  "u_core.u_sequencer.u_predictor.gen_rotator[1].post_x[5]",
  "u_core.u_sequencer.u_predictor.gen_rotator[1].post_x[6]",
  "u_core.u_sequencer.u_predictor.gen_rotator[1].post_x[7]",
  "u_core.u_sequencer.u_predictor.gen_rotator[1].post_x[8]",
  "u_core.u_sequencer.u_predictor.gen_rotator[1].post_x[9]",
  "u_core.u_sequencer.u_predictor.gen_rotator[1].post_x[10]",
  "u_core.u_sequencer.u_predictor.gen_rotator[1].post_x[11]",
  "u_core.u_sequencer.u_predictor.gen_rotator[1].post_x[12]",
  "u_core.u_sequencer.u_predictor.gen_rotator[1].post_x[13]",
  "u_core.u_sequencer.u_predictor.gen_rotator[1].post_x[14]",
  "u_core.u_sequencer.u_predictor.gen_rotator[1].post_x[15]",
  "u_core.u_sequencer.u_predictor.gen_rotator[1].post_y[0]",
  "u_core.u_sequencer.u_predictor.gen_rotator[1].post_y[1]",
  "u_core.u_sequencer.u_predictor.gen_rotator[1].post_y[2]",
  "u_core.u_sequencer.u_predictor.gen_rotator[1].post_y[3]",
  "u_core.u_sequencer.u_predictor.gen_rotator[1].post_y[4]",
  "u_core.u_sequencer.u_predictor.gen_rotator[1].post_y[5]",
  "u_core.u_sequencer.u_predictor.gen_rotator[1].post_y[6]",
  "u_core.u_sequencer.u_predictor.gen_rotator[1].post_y[7]",
  "u_core.u_sequencer.u_predictor.gen_rotator[1].post_y[8]",
  "u_core.u_sequencer.u_predictor.gen_rotator[1].post_y[9]",
  "u_core.u_sequencer.u_predictor.gen_rotator[1].post_y[10]",
  "u_core.u_sequencer.u_predictor.gen_rotator[1].post_y[11]",
  "u_core.u_sequencer.u_predictor.gen_rotator[1].post_y[12]",
  "u_core.u_sequencer.u_predictor.gen_rotator[1].post_y[13]",
  "u_core.u_sequencer.u_predictor.gen_rotator[1].post_y[14]",
  "u_core.u_sequencer.u_predictor.gen_rotator[1].post_y[15]",
]
reason = "synthesis merges registers that always hold equal values (the register file's copies of one address, the capture strobe and comb_step, the sequencer's active flag and the predictor's history) and removes those that are constant or unread, so these have no partner of their name"
