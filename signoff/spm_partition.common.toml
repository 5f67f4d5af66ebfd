[[mode]]
name = "func"
sdc = ["constraints/spm_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spm_partition.shift.sdc"]

# the kit's models of these macros are wrong
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# port budgets, derived in the timing budget document
[[timing.port]]
name = ["port*_req_valid", "port*_req_write", "port*_req_sub_bank", "port*_req_line", "port*_req_wdata", "port*_req_op_id", "port*_req_acquire", "port*_req_release"]
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "port*_rsp_pop"
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "ring_rst_n"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["port*_req_credit", "port*_rsp_avail", "port*_rsp_valid", "port*_rsp_rdata", "walk_done"]
modes = ["func"]
output_ns = [0.0, 0.763]

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# scan lockup latch
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch where a scan chain passes from clk flops to ring_clk flops, added by the scan stitch stage (DLLx1, transparent while clk is low)"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains in the placed database"

[[crossing]]
scheme = "other"
from = ["u_ring_node.ring_out_hop[2]"]
to = ["scan_out"]
modes = ["func"]
reason = "the last scan chain ends on the ring node's ring_clk flops and leaves through scan_out[0]; scan_out carries nothing in functional operation (scan_en = 0), and in shift mode the tester drives clk and ring_clk from one source"

[[crossing]]
scheme = "synchroniser"
from = ["*u_ring_node*active_flag*", "*u_ring_node*snapshot_request*", "*u_ring_node*write_acknowledge*"]
reason = "the core-active flag, the toggle of the snapshot request and the level of the write acknowledge, each through spm_sync"

[[crossing]]
scheme = "synchroniser"
from = ["*u_ring_node*snapshot_acknowledge*", "*u_ring_node*write_request*"]
reason = "the toggle of the snapshot acknowledge and the level of the four-phase write request, each through spm_sync"

[[crossing]]
scheme = "qualified"
from = ["*u_ring_node*snapshot_hold*"]
reason = "the register snapshot is held while a copy is pending, and the shadow loads it when the synchronized request toggles"

[[crossing]]
scheme = "qualified"
from = ["*u_ring_node*write_register_hold*", "*u_ring_node*write_data_hold*"]
reason = "register number and data are held while the write request is high, and the core loads them on the synchronized request"
