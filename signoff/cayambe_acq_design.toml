# Cayambe-ACQ sign-off settings shared by the frozen design and its revised-kit ECO
design = "design.json"
patience = 4

[[mode]]
name = "func"
sdc = ["flow/constraints/cayambe_acq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/cayambe_acq_shift.sdc"]

# kit SRAM; the bench uses our own model, which has the kit model's timing but prints nothing
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# In shift mode the test clock is named at each clock port, so that ports count from their own
# tree. scan_clk, at acq_clk, takes its limits from the specification; the other two take the same.
[[timing.clock]]
name = "scan_hclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "scan_smp_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.5]

# drivers and loads of every port, from the specification's interface section
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# budgets of the reset and scan ports, which the specification's port table leaves out
[[timing.port]]
name = "acq_rst_n"
modes = ["func"]
input_ns = [0.0, 5.1]

[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 8.7]

[[timing.port]]
name = "smp_rst_n"
modes = ["func"]
input_ns = [0.0, 33.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.0]

# in shift mode the tester holds every port to a quarter of the 40 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# SRAM address and mask pins
[[timing.macro_pin]]
name = ["search.snapshot.bank0.macro/addr0[*]", "search.snapshot.bank0.macro/wmask0[*]", "search.snapshot.bank0.macro/addr1[*]",
         "search.snapshot.bank1.macro/addr0[*]", "search.snapshot.bank1.macro/wmask0[*]", "search.snapshot.bank1.macro/addr1[*]",
         "search.psum.bank0.macro/addr0[*]", "search.psum.bank0.macro/wmask0[*]", "search.psum.bank0.macro/addr1[*]",
         "search.psum.bank1.macro/addr0[*]", "search.psum.bank1.macro/wmask0[*]", "search.psum.bank1.macro/addr1[*]",
         "backend.u_grid.macro[0].u_sram.macro/addr0[*]", "backend.u_grid.macro[0].u_sram.macro/wmask0[*]", "backend.u_grid.macro[0].u_sram.macro/addr1[*]",
         "backend.u_grid.macro[1].u_sram.macro/addr0[*]", "backend.u_grid.macro[1].u_sram.macro/wmask0[*]", "backend.u_grid.macro[1].u_sram.macro/addr1[*]",
         "backend.u_grid.macro[2].u_sram.macro/addr0[*]", "backend.u_grid.macro[2].u_sram.macro/wmask0[*]", "backend.u_grid.macro[2].u_sram.macro/addr1[*]",
         "backend.u_grid.macro[3].u_sram.macro/addr0[*]", "backend.u_grid.macro[3].u_sram.macro/wmask0[*]", "backend.u_grid.macro[3].u_sram.macro/addr1[*]"]
reason = "the kit's SRAM view limits address and mask slew to 0.04 ns, the top of its own tables, which no sky130hd driver meets; the flow's copy of the view drops that limit, and the SDC's 0.75 ns holds these pins"

# AHB-Lite inputs that carry nothing for this subordinate
[[allow]]
what = "unread_input"
names = ["ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]",
         "ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "the fabric decodes the upper address bits into hsel; bursts, protection and locking change nothing here, and htrans[1] alone tells an active transfer from IDLE or BUSY"

# clock-domain crossings, all through the wrappers
[[crossing]]
scheme = "synchroniser"
from = ["capture.request_reg", "capture.started_reg", "host.request_reg", "host.acknowledge_reg",
        "capture.sample_fifo.read_gray[*]_reg", "capture.sample_fifo.write_gray[*]_reg",
        "job_fifo.read_gray[*]_reg", "job_fifo.write_gray[*]_reg", "job_fifo.seen.seen_gray[*]_reg"]
reason = "toggles of the capture start and the status mirror, and Gray pointers of the sample and job FIFOs, each through three stages"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["acq_rst_n"]
to = ["acq_reset_host_sync.stage[*]_reg", "capture.engine_reset_sync.stage[*]_reg"]
reason = "the acq reset enters hclk and smp_clk only as a synchronised clear"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["hresetn"]
to = ["host_reset_acq_sync.stage[*]_reg"]
reason = "the AHB reset enters acq_clk only as a synchronised clear"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["smp_rst_n"]
to = ["capture.sample_reset_sync.stage[*]_reg", "sample_reset_host_sync.stage[*]_reg"]
reason = "the sample reset enters acq_clk and hclk only as a synchronised clear"

[[crossing]]
scheme = "qualified"
from = ["host.mirror_source[*]_reg", "capture.sample_fifo.storage[*][*]_reg", "job_fifo.storage[*][*]_reg"]
reason = "status copy and FIFO words, held while the synchronised toggle or write pointer that enables their capture crosses"

[[crossing]]
scheme = "static"
from = ["capture.threshold[*]_reg"]
to = ["capture.word[*]_reg"]
reason = "the requantiser threshold is latched with the capture's start toggle and stays fixed until the capture ends, so the sample domain reads it only while it is stable"

[power]
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after placement by the flow's own script"
