include = ["signoff/tomah_fc.limits.toml", "signoff/tomah_fc.bumps.toml"]
design = "design.json"
patience = 3

# Layout stage to judge: the signed stage unless a run names another (-D stage=route)
[vars]
stage = "swap"

[files]
synth = "build/tomah_fc/synth.v"
odb = "build/tomah_fc/$stage.odb"
gds = "build/tomah_fc/$stage.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tomah_fc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tomah_fc/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tomah_fc/bist.sdc"]

# Register files
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# Hardened partition
[[macro]]
name = "fc_partition"
lef = "build/fc_partition/views/fc_partition.lef"
gds = "build/fc_partition/swap.gds"
lib = { slow = "build/fc_partition/views/fc_partition_slow.lib", typical = "build/fc_partition/views/fc_partition_typical.lib", fast = "build/fc_partition/views/fc_partition_fast.lib" }

# Thermal sensor and process monitor
[[macro]]
name = "die_monitor"
lef = "views/die_monitor.lef"
lib = { slow = "views/die_monitor.lib", typical = "views/die_monitor.lib", fast = "views/die_monitor.lib" }
model = ["rtl/models/die_monitor.v"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched by location after placement"

# Constant and unread ports
[[allow]]
what = "constant_output"
names = ["edge_queue0_data[11]", "edge_queue0_data[12]", "edge_queue0_data[13]", "edge_queue0_data[27]", "edge_queue0_data[28]", "edge_queue0_data[29]", "edge_queue0_data[43]", "edge_queue0_data[44]", "edge_queue0_data[45]", "edge_queue0_data[59]", "edge_queue0_data[60]", "edge_queue0_data[61]", "edge_queue1_data[12]", "edge_queue1_data[13]", "edge_queue1_data[28]", "edge_queue1_data[29]", "edge_queue1_data[44]", "edge_queue1_data[45]", "edge_queue1_data[60]", "edge_queue1_data[61]", "edge_queue2_data[11]", "edge_queue2_data[13]", "edge_queue2_data[27]", "edge_queue2_data[29]", "edge_queue2_data[43]", "edge_queue2_data[45]", "edge_queue2_data[59]", "edge_queue2_data[61]", "edge_queue3_data[13]", "edge_queue3_data[29]", "edge_queue3_data[45]", "edge_queue3_data[61]"]
reason = "bit 13 of every queue slot is 0, and vertex[12:11] carries the link's partition number, or 0 in an empty slot, so the bits that the number holds at 0 never change (tomah-fc interface, Queue word)"

[[allow]]
what = "unread_input"
names = ["edge_update*_data[46]", "edge_update*_data[47]"]
reason = "bits 47:46 of an update word are reserved (tomah-fc interface, Update word)"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave takes an address phase on htrans[1] alone, since NONSEQ and SEQ are handled alike and IDLE and BUSY both get a zero-wait OKAY (tomah-fc interface, AHB-Lite responses)"

# Clock-domain crossings
[[crossing]]
scheme = "other"
modes = ["func", "bist"]
from = ["scan_in"]
to = ["u_partition*.scan_in"]
reason = "the scan inputs are false paths in the functional and BIST modes (constraints/scan_inputs.sdc), whose query stops the read unless scan_en is held at 0 by case analysis and every scan input reaches only SI pins or a partition's scan inputs; inside a partition those reach only SI pins, which scan_en = 0 deselects, and the shift mode times them"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_done", "u_spine.acknowledge_toggle", "u_spine.current_region", "u_spine.mbist_running", "u_spine.request_toggle", "u_spine.scan_active"]
reason = "two-stage synchronizers: the toggles of the command handshake, and status flags that the register port reads, each a single bit that changes at most once in several cycles"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["hresetn", "rst_n"]
reason = "in the shift mode test_mode is 1, which bypasses both reset synchronizers, so hresetn and rst_n reach their domains' reset flops directly and the scan pattern controls them (tomah-fc integration notes, Scan); scan_en, free in this mode so that it is timed, no longer deselects these functional paths at the scan muxes"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_spine.u_reset.u_fabric_sync.u_first", "u_spine.u_reset.u_fabric_sync.u_second"]
reason = "hresetn is asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_spine.u_reset.u_core_sync.u_first", "u_spine.u_reset.u_core_sync.u_second"]
reason = "rst_n is asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_spine.core_reset_flag", "u_spine.fabric_reset"]
reason = "each domain's reset state reaches the other domain only through a synchronizer, which holds the handshake while its requester is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_spine.command"]
to = ["u_spine.u_sequencer.address", "u_spine.u_sequencer.bitmap", "u_spine.u_sequencer.data", "u_spine.u_sequencer.kind"]
reason = "the command payload is held by the register port until the acknowledge, and the sequencer takes it only when the synchronized request toggle differs from the acknowledge toggle"

[[crossing]]
scheme = "qualified"
from = ["u_spine.acknowledge_response"]
to = ["u_spine.u_regs.command_response"]
reason = "the response is held from the acknowledge on, and the register port captures it when the synchronized acknowledge toggle matches its request"

[[crossing]]
scheme = "qualified"
from = ["u_spine.mbist_fail_result"]
to = ["u_spine.u_regs.mbist_fail"]
reason = "the BIST result is held once the run is done, and the register port captures it on the rising edge of the synchronized done flag"
