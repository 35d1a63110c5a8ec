# ============================================================================
# saponite.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/saponite.limits.toml"
design  = "$design_dir/saponite.json"

# The top's own 46,000 cells with eight partitions take each tool longer
patience = 3

[vars]
port_view = "6_final"

# A metal-only change signs off its own build of the top, and of a changed
# partition, with -D
design_dir  = "designs"
level_dir   = "build/saponite"
synth       = "build/saponite/synth.v"
west_views  = "build/views"
west_dir    = "build/port_west"
south_views = "build/views"
south_dir   = "build/port_south"

[files]
synth = "$synth"
odb   = "$level_dir/6_final.odb"
gds   = "$level_dir/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# SDC_TEST_PINS is set so that a value left in the environment by the flow
# can never free the test pins here.
[[mode]]
name = "func"
sdc  = ["constraints/saponite_func.sdc"]
vars = { SDC_TEST_PINS = "held" }

[[mode]]
name = "shift"
sdc  = ["constraints/saponite_shift.sdc"]
vars = { SDC_TEST_PINS = "held" }

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The locked limits give the PHY, convolver data, node and ring budgets. These
# add the budgets that the specification sets beside them.
[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name     = ["conv*_epoch", "time_tick", "time_epoch"]
modes    = ["func"]
input_ns = [0.400, 0.400]

[[timing.port]]
name      = ["conv*_ready"]
modes     = ["func"]
output_ns = [0.400, 0.400]

# Scan ends are timed at 40% of their chain clock's period in both modes
[[timing.port]]
name       = ["scan_in", "scan_out"]
modes      = ["func"]
input_pct  = [40, 40]
output_pct = [40, 40]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [1.6, 1.6]
output_ns = [1.6, 1.6]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["rtl/models/fakeram_256x64.v"]

# The partitions' routed views; the early check takes the placed ones with
# -D port_view=3_place
[[macro]]
name = "port_west"
lef  = "$west_views/$port_view/port_west.lef"
gds  = "$west_dir/6_final.gds"
lib  = { slow = "$west_dir/${port_view}_slow.lib", typical = "$west_dir/${port_view}_typical.lib", fast = "$west_dir/${port_view}_fast.lib" }

[[macro]]
name = "port_south"
lef  = "$south_views/$port_view/port_south.lef"
gds  = "$south_dir/6_final.gds"
lib  = { slow = "$south_dir/${port_view}_slow.lib", typical = "$south_dir/${port_view}_typical.lib", fast = "$south_dir/${port_view}_fast.lib" }

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The workload runs every clock at its signed-off period throughout, and
# power is taken over the steady window that it prints, after start-up and
# before the final register reads.
# Sign-off's kit models lack the tie cells that the RTL instantiates for the
# REVISION bits (MODMISSING on TIEHIx1_ASAP7_75t_R), so the bench and the
# netlist simulations take these
[sim]
models = ["rtl/models/tiehix1_asap7_75t_r.v", "rtl/models/tielox1_asap7_75t_r.v"]

[power]
workload = "test=workload +core_period_ns=0.8889 +rx_period_ns=1.28 +tx_period_ns=1.28 +ring_period_ns=10"
from_ns  = "steady_from_ns"
to_ns    = "steady_to_ns"

# The SRAM views carry no power: 3 mW per accumulator bank, 1.5 mW per delay
# line, as the specification (section 7) takes them for IR drop
[power.macro_mw]
fakeregfile_128x64 = 3.0
fakeram_256x64     = 1.5

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Crossings inside the partitions are listed and judged at their own level
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "phy*_rx_rst_n", "phy*_tx_rst_n", "ring_rst_n"]
to     = ["u_port*.core_rst_n", "u_port*.phy_rx_rst_n", "u_port*.phy_tx_rst_n", "u_port*.ring_rst_n"]
modes  = ["func"]
reason = "each partition releases its resets through its own reset synchronisers, which its own sign-off checks"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous assertion, release through a two-flop reset synchroniser in each domain"

[[crossing]]
scheme = "reset"
from   = ["u_ring_node.g_domain[*].g_present.running"]
modes  = ["func"]
reason = "the core domain's handshake flops are held clear through its reset synchroniser, from a ring flop, until core_clk is seen running again"

[[crossing]]
scheme   = "synchroniser"
from     = ["*u_session.open", "*u_session.flush", "*u_session.acknowledge", "u_ring_node.domain_request",
            "u_core_agent.acknowledge", "u_core_agent.activity"]
to       = ["*.sync_stage1"]
gated_by = ["*running", "*u_session.flush", "*u_session.acknowledge", "*u_session.u_peer_*_sync.sync_out",
            "*u_session.peer_held"]
reason   = "session flags and ring request, acknowledge and activity levels between the top's ring node and its core domain, each through its own sync_bit, cleared by its session while the side is not up"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.frame"]
reason = "ring address, command and write data stay in ring registers while the request level crosses and until its acknowledge returns"

[[crossing]]
scheme = "qualified"
from   = ["u_core_agent.read_data", "u_core_agent.error"]
reason = "read data and error are held in the core domain from before its acknowledge level rises until the request falls"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched after placement"
