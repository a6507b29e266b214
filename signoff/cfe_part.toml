include = "signoff/cfe_part.limits.toml"
design = "designs/cfe_part.json"

[files]
synth = "build/cfe_part/results/1_2_yosys.v"
def = "build/cfe_part/results/6_final.def"
gds = "build/cfe_part/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cfe_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfe_part.shift.sdc"]

# Port budgets
# The lane window is the chip's, less 20 ps a side for the top's port
# buffers. The north ports share the 970 ps of a core cycle with the top.
[[timing.port]]
name = ["lane*_valid", "lane*_btype", "lane*_data"]
modes = ["func"]
input_ns = [0.14, 0.80]
against = "pin"

[[timing.port]]
name = ["core_rst_n", "core_pop", "core_word_index", "core_width", "core_join"]
modes = ["func"]
input_ns = [0.02, 0.60]

[[timing.port]]
name = ["rx_*"]
modes = ["func"]
output_ns = [0.0, 0.75]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

# In shift, the same budgets as in the functional mode between the levels'
# registers, and the top's share of the tester's timing
[[timing.port]]
name = ["core_rst_n", "core_pop", "core_word_index", "core_width", "core_join"]
modes = ["shift"]
input_ns = [0.0, 0.60]

[[timing.port]]
name = ["rx_*"]
modes = ["shift"]
output_ns = [0.0, 0.75]

[[timing.port]]
name = ["lane*_valid", "lane*_btype", "lane*_data", "scan_in", "scan_en"]
modes = ["shift"]
input_ns = [4.0, 6.5]
against = "pin"

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.5, 3.0]
against = "pin"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.offset]]
name = ["u_lane*.u_capture.valid_q*", "u_lane*.u_capture.word_btype*", "u_lane*.u_capture.word_data*"]
reason = "the capture flops sit on their own short branch of the lane clock, 100 to 150 ps at SS, so that data minus clock stays inside the tap PHY window at the pins"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.u_elastic_buffer.write_gray_q", "u_lane*.u_elastic_buffer.read_gray_q"]
reason = "elastic buffer pointers cross in a cyclic Gray sequence, one bit changing per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.u_elastic_buffer.u_write_window.active", "u_lane*.u_elastic_buffer.u_read_window.active"]
reason = "each side's reset window is a level that the far side samples for several of its own cycles"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.u_lane_reset_sync.stage2_q"]
reason = "the lane's synchronized reset is a level that the core side samples for as long as the lane stays in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.u_elastic_buffer.loss_request_q", "u_lane*.u_elastic_buffer.loss_ack_q"]
reason = "lost words are reported by a four-phase request and acknowledge, each a level"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.u_elastic_buffer.clear_request_q", "u_lane*.u_elastic_buffer.clear_ack_q"]
reason = "after its reset the read side asks the writer to zero its pointer by a four-phase request and acknowledge, each a level"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.u_descrambler.out_of_step"]
reason = "the descrambler's out-of-step flag is a level that holds from the lane's reset until its first EIEOS reseeds the LFSR"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.u_elastic_buffer.g_entry*.entry_q"]
reason = "a buffer entry is read only after the write pointer that covers it has passed its synchronizer, and it is not written again until the read pointer has come back"

[[crossing]]
scheme = "static"
from = ["cfg_part_id"]
reason = "the partition number is tied at the top and never changes"

[[crossing]]
scheme = "reset"
from = ["lane0_rst_n", "lane1_rst_n"]
modes = ["func"]
reason = "each lane reset asserts asynchronously and releases through its lane's two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["lane0_rst_n", "lane1_rst_n"]
modes = ["shift"]
reason = "in shift the lane reset reaches only the reset synchronizers' clears, and test_mode holds their outputs inactive"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# The top's bench, which tests the partition where it stands, uses the banks' model.
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[power]
mode = "func"
