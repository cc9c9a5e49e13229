# Sign-off settings shared by the two speed grades of the slice, 1.0 GHz and 1.2 GHz, and by
# the configurations of a metal-only change. Each configuration names its own files.

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow; scan_en is held low in functional mode"

# Reserved and unused inputs
[[allow]]
what = "unread_input"
names = [
    "cluster_data[52]", "cluster_data[53]", "cluster_data[54]", "cluster_data[55]",
    "cluster_data[56]", "cluster_data[57]", "cluster_data[58]", "cluster_data[59]",
    "cluster_data[60]", "cluster_data[61]", "muon_data[36]", "muon_data[37]", "muon_data[38]",
    "muon_data[39]", "muon_data[40]", "muon_data[41]", "muon_data[42]", "muon_data[43]",
    "muon_data[44]", "muon_data[45]", "muon_data[46]", "muon_data[47]", "muon_data[48]",
    "muon_data[49]", "muon_data[50]", "muon_data[51]", "muon_data[52]", "muon_data[53]",
    "muon_data[54]", "muon_data[55]", "muon_data[56]", "muon_data[57]", "muon_data[58]",
    "muon_data[59]", "muon_data[60]", "muon_data[61]"
]
reason = "reserved bits of the cluster and muon words, which the interface says are ignored"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "BUSY is answered like IDLE, so only htrans[1] decides whether a transfer is taken"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["bridge.request", "registers.acknowledge"]
reason = "request and acknowledge levels of the configuration handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["bridge.request_address", "bridge.request_write", "bridge.request_wdata"]
to = ["registers.address", "registers.write", "registers.write_data"]
reason = "held by the fabric side while the request is high, and captured only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["registers.read_data"]
to = ["bridge.hrdata"]
reason = "held by the compute side while the acknowledge is high, and taken only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["compute_reset_sync.first_stage", "compute_reset_sync.rst_n_out"]
reason = "asynchronous compute reset pin into its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["fabric_reset_sync.first_stage", "fabric_reset_sync.rst_n_out"]
reason = "asynchronous fabric reset pin into its reset synchronizer"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["bridge.reset_transfer"]
reason = "the record of an address phase taken in reset is cleared while the pin is low, and the outputs read it only beside the pin; AHB-Lite releases the pin after an hclk edge and has the master idle until then, and the views time that release as a recovery arc"

[[crossing]]
scheme = "reset"
from = ["compute_reset_sync.rst_n_out"]
reason = "the compute domain's synchronized reset, seen by the fabric side through its own synchronizer"
