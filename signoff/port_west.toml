# ============================================================================
# port_west.toml : sign-off configuration of the port_west partition
# ============================================================================

include = "signoff/port_west.limits.toml"
design  = "$design_dir/port_west.json"

# A metal-only change signs off its own build of the level with -D
[vars]
design_dir = "designs"
level_dir  = "build/port_west"
synth      = "build/port_west/1_synth.v"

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
sdc  = ["constraints/port_func.sdc"]
vars = { SDC_TEST_PINS = "held" }

[[mode]]
name = "shift"
sdc  = ["constraints/port_shift.sdc"]
vars = { SDC_TEST_PINS = "held" }

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The specification's partition budgets. Partition pins face the top's own
# registers, so they count from the mean arrival of core_clk; PHY pins count
# from their clock pin as at the top.
[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name     = ["phy_rx_data", "phy_rx_valid", "phy_rx_sop"]
modes    = ["func"]
input_ns = [0.560, 0.560]
against  = "pin"

[[timing.port]]
name      = ["phy_tx_data", "phy_tx_valid", "phy_tx_sop"]
modes     = ["func"]
output_ns = [0.520, 0.520]
against   = "pin"

[[timing.port]]
name     = ["txw_valid", "txw_data", "txw_epoch", "txw_pair", "rxw_ready"]
modes    = ["func"]
input_ns = [0.450, 0.450]

[[timing.port]]
name      = ["rxw_valid", "rxw_data", "rxw_epoch", "rxw_pair", "txw_ready"]
modes     = ["func"]
output_ns = [0.450, 0.450]

[[timing.port]]
name     = ["ring_in_*"]
modes    = ["func"]
input_ns = [4.0, 4.0]

[[timing.port]]
name      = ["ring_out_*"]
modes     = ["func"]
output_ns = [4.0, 4.0]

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
# The top's SRAMs appear only in the bench, as their models
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The workload runs every clock at its signed-off period over the steady
# window that it prints, where power is taken. Only core_clk slows down for the
# final register reads, which are outside the window.
# Sign-off's kit models lack the tie cells that the RTL instantiates for the
# REVISION bits (MODMISSING on TIEHIx1_ASAP7_75t_R), so the bench and the
# netlist simulations take these
[sim]
models = ["rtl/models/tiehix1_asap7_75t_r.v", "rtl/models/tielox1_asap7_75t_r.v"]

[power]
workload = "test=workload +rx_period_ns=1.28 +tx_period_ns=1.28 +ring_period_ns=10"
from_ns  = "steady_from_ns"
to_ns    = "steady_to_ns"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "phy_rx_rst_n", "phy_tx_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous assertion, release through a two-flop reset synchroniser in each domain"

[[crossing]]
scheme = "reset"
from   = ["*u_ring_node.g_domain[*].g_present.running"]
modes  = ["func"]
reason = "a stopped domain's handshake flops are held clear through that domain's reset synchroniser, from a ring flop, until its clock is seen running again"

[[crossing]]
scheme   = "synchroniser"
from     = ["*u_session.open", "*u_session.flush", "*u_session.acknowledge", "*commit_count", "*read_count",
            "*group_count", "*u_ring_node.domain_request", "*u_agent.acknowledge", "*u_agent.activity"]
to       = ["*.sync_stage1"]
gated_by = ["*running", "*u_session.flush", "*u_session.acknowledge", "*u_session.u_peer_*_sync.sync_out",
            "*u_session.peer_held", "*u_tx_packer.sending", "*u_tx_packer.beat_number"]
reason   = "Gray packet counts, session flags and ring request, acknowledge and activity levels, each bit through its own sync_bit, cleared by its session while the side is not up"

[[crossing]]
scheme = "qualified"
from   = ["*u_ring_node.frame"]
reason = "ring address, command and write data stay in ring registers while the request level crosses and until its acknowledge returns"

[[crossing]]
scheme = "qualified"
from   = ["*u_agent.read_data", "*u_agent.error"]
reason = "read data and error are held in the domain from before its acknowledge level rises until the request falls"

[[crossing]]
scheme = "qualified"
from   = ["*u_rx_fifo.g_entry[*].entry"]
reason = "receive FIFO entries are read only after the committed packet count that covers them has passed its synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["*u_tx_fifo.g_entry[*].entry", "*u_tx_group.slot_epoch"]
reason = "transmit FIFO entries and the group's epoch are read only after the group count that covers them has passed its synchroniser"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched after placement"
