patience = 4

[[mode]]
name = "func"
sdc = ["constraints/spm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spm_top.shift.sdc"]

[[macro]]
name = "spm_partition"
lef = "$partition/final_views/spm_partition.lef"
gds = "$partition/final.gds"
lib = { slow = "$partition/final_views/spm_partition_ss.lib", typical = "$partition/final_views/spm_partition_tt.lib", fast = "$partition/final_views/spm_partition_ff.lib" }

# the kit's models of these macros are wrong
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# ready of the ring input, a ring_clk flop, with the ring ports' budget
[[timing.port]]
name = "ring_in_ready"
modes = ["func"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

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

# scan outputs in functional mode
# These come before the synchronisers, so that they take the chain ends first.
[[crossing]]
scheme = "other"
from = ["u_partition_*.scan_out"]
to = ["scan_out"]
modes = ["func"]
reason = "chain 0 of each partition ends on its ring node's ring_clk flops and leaves the top through scan_out[8 + 8p]; scan_out carries nothing in functional operation (scan_en = 0), and in shift mode the tester drives clk and ring_clk from one source"

[[crossing]]
scheme = "other"
from = ["ring_in_ready"]
to = ["scan_out"]
modes = ["func"]
reason = "the top's chain 7 ends on the ring_clk flop of ring_in_ready, as the scan stitch orders it by location, and leaves through scan_out[7]; scan_out carries nothing in functional operation (scan_en = 0), and in shift mode the tester drives clk and ring_clk from one source"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted and released without a clock and enters only the first stage of the top's own two-flop reset synchronizer"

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
