# Settings of the block's layout, shared by the release and ECO configurations

# About 90,000 cells and 16 SRAMs placed flat: the tools get three times their
# usual time
patience = 3

# Supply feed points under the bump pads, printed by
# flow/jaipur_sfg/feed_points.tcl (make feed-points) from the floorplan
[power]
sources.VDD = [["M9", 20.260, 27.000], ["M9", 20.260, 76.680], ["M9", 20.260, 126.360], ["M9", 20.260, 176.040], ["M9", 65.900, 27.000], ["M9", 65.900, 76.680], ["M9", 65.900, 126.360], ["M9", 65.900, 176.040], ["M9", 109.100, 27.000], ["M9", 109.100, 76.680], ["M9", 109.100, 126.360], ["M9", 109.100, 176.040], ["M9", 153.640, 27.000], ["M9", 153.640, 76.680], ["M9", 153.640, 126.360], ["M9", 153.640, 176.040], ["M9", 196.840, 27.000], ["M9", 196.840, 76.680], ["M9", 196.840, 126.360], ["M9", 196.840, 176.040], ["M9", 239.132, 27.000], ["M9", 239.132, 76.680], ["M9", 239.132, 126.360], ["M9", 239.132, 176.040], ["M9", 284.772, 27.000], ["M9", 284.772, 76.680], ["M9", 284.772, 126.360], ["M9", 284.772, 176.040], ["M9", 317.172, 27.000], ["M9", 317.172, 76.680], ["M9", 317.172, 126.360], ["M9", 317.172, 176.040]]
sources.VSS = [["M9", 25.660, 27.000], ["M9", 25.660, 76.680], ["M9", 25.660, 126.360], ["M9", 25.660, 176.040], ["M9", 71.300, 27.000], ["M9", 71.300, 76.680], ["M9", 71.300, 126.360], ["M9", 71.300, 176.040], ["M9", 115.840, 27.000], ["M9", 115.840, 76.680], ["M9", 115.840, 126.360], ["M9", 115.840, 176.040], ["M9", 159.040, 27.000], ["M9", 159.040, 76.680], ["M9", 159.040, 126.360], ["M9", 159.040, 176.040], ["M9", 202.240, 27.000], ["M9", 202.240, 76.680], ["M9", 202.240, 126.360], ["M9", 202.240, 176.040], ["M9", 244.532, 27.000], ["M9", 244.532, 76.680], ["M9", 244.532, 126.360], ["M9", 244.532, 176.040], ["M9", 290.172, 27.000], ["M9", 290.172, 76.680], ["M9", 290.172, 126.360], ["M9", 290.172, 176.040], ["M9", 311.772, 27.000], ["M9", 311.772, 76.680], ["M9", 311.772, 126.360], ["M9", 311.772, 176.040]]

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/jaipur_sfg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jaipur_sfg_shift.sdc"]

# Ports that the specification's limits leave without a driver or load
[[timing.port]]
name = "*_rst_n"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# Clock crossings of the ring interface (ring interface design, Clock
# crossing) and the two reset synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["ring.acknowledge", "ring.request"]
reason = "four-phase request and acknowledge, each through a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["ring_reset.meta"]
reason = "asynchronous ring reset into its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["core_reset.meta"]
reason = "asynchronous core reset into its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_reset.settled"]
reason = "the synchronized core reset tells the ring side through a synchronizer of its own that the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["ring.command_write", "ring.address", "ring.data"]
reason = "request fields, held stable by the ring side and loaded by the core at the rising edge of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["ring.core_read_data", "ring.core_undefined"]
reason = "results, held stable by the core and loaded by the ring side when the synchronized acknowledge rises"

# Scan ports exist in the RTL with tied outputs; the flops are swapped to
# scan flops and stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis"
