include = ["signoff/txc_top.limits.toml", "signoff/txc_top_power.toml"]
design = "design.json"

[files]
synth = "build/flow/txc_top/synth.v"
odb = "build/flow/txc_top/6_final.odb"
gds = "build/flow/txc_top/6_final.gds"

# memories of every slice; the kit gives one typical view only
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.sv"]

# the hardened slice, views from its own flow
[[macro]]
name = "txc_slice"
lef = "build/flow/txc_slice/txc_slice.lef"
gds = "build/flow/txc_slice/6_final.gds"
lib = { slow = "build/flow/txc_slice/txc_slice_slow.lib", typical = "build/flow/txc_slice/txc_slice_typical.lib", fast = "build/flow/txc_slice/txc_slice_fast.lib" }

# ports that the register map and the update format keep but never use
[[allow]]
what = "constant_output"
names = ["upd_data[26]", "upd_data[27]", "upd_data[28]", "upd_data[29]", "upd_data[30]",
  "upd_data[58]", "upd_data[59]", "upd_data[60]", "upd_data[61]", "upd_data[62]", "upd_data[90]",
  "upd_data[91]", "upd_data[92]", "upd_data[93]", "upd_data[94]", "upd_data[122]", "upd_data[123]",
  "upd_data[124]", "upd_data[125]", "upd_data[126]"]
reason = "each 32-bit update of a beat holds a valid bit, five reserved bits and the queue and head; the reserved bits are zero"

[[allow]]
what = "constant_output"
names = ["reg_rdata[29]", "reg_rdata[31]"]
reason = "no register sets bit 29 or 31: the identification value has them clear and every other register is 28 bits wide or less"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words, so the register port takes the word address reg_addr[11:2]"

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]",
  "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
  "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the writable registers, the coalescer's thresholds and the slices' counters, are 16 bits wide"

# modes
[[mode]]
name = "func"
sdc = ["sdc/txc_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/txc_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/txc_top/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["sdc/txc_top/bist.sdc"]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped and stitched into chains on the placed database, after synthesis"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "core reset pin, asynchronous, synchronized by two flip-flops in the core domain"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
reason = "register reset pin, asynchronous, synchronized by two flip-flops in the register domain"

# register port handshake between reg_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["request_level_reg", "core_ack_reg", "core_busy_reg"]
gated_by = ["u_register_port.ready_sync_reg"]
reason = "four-phase request and acknowledge levels, each taken by a two-flop synchronizer in the other domain; the register port's acknowledge and busy synchronizer is cleared by the synchronized memory-ready level, which holds it through the memory clear"

[[crossing]]
scheme = "synchroniser"
from = ["memory_ready_reg"]
reason = "the core's memory-ready level resets the register port's handshake half; it stays low through the memory clear, so a two-flop synchronizer in the register domain sees it at any clock ratio"

[[crossing]]
scheme = "qualified"
from = ["held_write_reg", "held_addr*", "held_wdata*", "core_rdata*"]
reason = "command and read data stay unchanged while the request or acknowledge that qualifies them is high"

# activity for power: the steady window of the sustained workload
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# state registers that leave reset in a named code and take only named codes after it
[[coverage.exclude]]
module = "top_register_block"
text = ["default: begin"]
reason = "the state register takes only its six named codes from reset, so no input reaches the default arm"

[[coverage.exclude]]
module = "top_register_port"
text = ["default: begin"]
reason = "the host state and the handshake state take only their three named codes each from reset, so no input reaches either default arm"

# the registers run holds the request high after the acknowledge
[[fault]]
patch = "tests/faults/register_hold.patch"
fails = "bench"

# the handshake half back on the register reset: the reset sweep finds the erratum
[[fault]]
patch = "tests/faults/link_on_register_reset.patch"
fails = "bench"
