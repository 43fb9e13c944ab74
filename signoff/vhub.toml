# Sign-off configuration of the flat block vhub
include = "signoff/vhub.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/vhub/1_synth.v"
odb = "build/vhub/final.odb"
gds = "build/vhub/final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"
[[mode]]
name = "func"
sdc = ["constraints/vhub.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vhub.sdc"]

# Reset pins, each into a two-flop synchronizer of its own domain
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n"]
to = ["u_clocks.u_core_sync.u_stage1"]
modes = ["func"]
reason = "block reset pin, asynchronous to clk_core, synchronized by two plain flops before it reaches any register"

[[crossing]]
scheme = "synchroniser"
from = ["rst_bus_n"]
to = ["u_clocks.u_bus_sync.u_stage1"]
modes = ["func"]
reason = "bus-domain reset pin, asynchronous to clk_bus, synchronized by two plain flops before it reaches any register"

[[crossing]]
scheme = "synchroniser"
from = ["rst_link_n"]
to = ["u_clocks.u_link_sync.u_stage1"]
modes = ["func"]
reason = "link-domain reset pin, asynchronous to clk_link, synchronized by two plain flops before it reaches any register"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_bus_n", "rst_link_n"]
to = ["u_clocks.u_*_sync.u_stage1"]
modes = ["shift"]
reason = "the reset synchronizers are kept out of the scan chains, so in shift the reset pins still enter through both plain stages, now clocked by scan_clk"

# No related_clocks: clk_bus, clk_link and the forwarded clocks are generated
# from clk_core (scan_clk in shift), so the crossing search puts them in their
# master's domain. No [[timing.offset]]: every port register is clocked by its
# own domain's tree.

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains and the clock gates' test enables are connected after placement; in the RTL scan_in is unread and scan_out is tied low"
