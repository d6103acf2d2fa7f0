# ============================================================================
# psf_eco.toml  Sign-off configuration of the 75 MHz timing ECO
# ============================================================================

include = "signoff/psf.limits.toml"
design  = "design_eco.json"
patience = 3

# The last round is judged by default. Earlier rounds are judged with
# -D round=N.
[vars]
round = "3"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
# The ECO changes no function, so equivalence compares each round's netlist
# with the frozen synthesized netlist, and rtl with the frozen RTL.
[files]
synth = "build/flow/synth.v"
odb   = "build/eco/round_$round.odb"
gds   = "build/eco/round_$round.gds"

# ----------------------------------------------------------------------------
# Frozen design
# ----------------------------------------------------------------------------
[frozen]
start  = "build/flow/final.odb"
keep   = ["logic", "clock_tree", "pins", "outline"]
reason = "The 75 MHz rounds may add buffers and resize or move logic cells only. Flops, macros, pins, the clock trees and the outline stay as the frozen base database has them."

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# Only func changes period. Scan shift and capture stay at 25 MHz, and
# their files in constraints/eco read the base ones.
[[mode]]
name = "func"
sdc  = ["constraints/eco/psf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/eco/psf_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/eco/psf_capture.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/flow/macro_views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# This and every entry below must stay equal to its entry in psf.toml,
# since the ECO keeps the base design's logic, scan and crossings.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Every flop is swapped for its scan twin after the power grid is built, and the chains are stitched after detailed placement, so the synthesized netlist has neither. The RTL ties scan_out low and leaves scan_in unread, and scan_en is 0 in functional mode."

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
# Elastic buffer pointers and flush handshake, both ways
[[crossing]]
scheme = "synchroniser"
from   = ["u_ebuf.u_write_gray_sync.data_in*"]
to     = ["u_ebuf.u_write_gray_sync.first_stage*"]
reason = "The Gray write pointer enters the core domain through psf_sync, two stages per bit. Synthesis names its register after the synchronizer input that it drives."

[[crossing]]
scheme = "synchroniser"
from   = ["u_ebuf.read_gray*", "u_ebuf.read_address[4]"]
to     = ["u_ebuf.u_read_gray_sync.first_stage*"]
reason = "The Gray read pointer enters the word domain through psf_sync, two stages per bit. Synthesis shares its top bit with the binary read address, which always equals it."

[[crossing]]
scheme = "synchroniser"
from   = ["u_ebuf.word_request", "u_ebuf.word_response"]
to     = ["u_ebuf.u_word_handshake_sync.first_stage*"]
reason = "Request and response of the word side's flush handshake, each a level held until the core side has answered."

[[crossing]]
scheme = "synchroniser"
from   = ["u_ebuf.core_request", "u_ebuf.core_response"]
to     = ["u_ebuf.u_core_handshake_sync.first_stage*"]
reason = "Request and response of the core side's flush handshake, each a level held until the word side has answered."

# Buffer entries
[[crossing]]
scheme = "qualified"
from   = ["u_ebuf.g_entry*.contents*"]
reason = "An entry is written on word_clk and read on core_clk only once the synchronized write pointer has passed it, so it holds still while it is read."

# Resets
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "word_rst_n"]
modes  = ["func"]
reason = "Each reset pin asserts asynchronously and is released through psf_reset_sync in its own domain."

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "word_rst_n"]
modes  = ["shift", "capture"]
reason = "test_mode bypasses both reset synchronizers so that the tester controls every reset directly. The tester's reset timing allows for the 10 ns bound on each pin (integration notes, section 5)."

# Scan enable in capture, where it is left free so that it is timed
[[crossing]]
scheme = "static"
from   = ["scan_en"]
modes  = ["capture"]
reason = "scan_en is held by the tester through each capture and changes only between the last shift edge and the capture edge. Capture mode times it on each clock against its 10 ns budget; the pairs launched on one clock and caught on the other are false."

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
[[timing.macro_pin]]
name = [
    "u_table.u_column_*.u_copy_*.u_macro/addr0*",
    "u_table.u_column_*.u_copy_*.u_macro/addr1*",
    "u_table.u_column_*.u_copy_*.u_macro/wmask0*",
]
reason = "The SRAM view caps address and mask slew at 0.04 ns, the edge of its own tables, which no kit cell drives; the SDC's max transition holds these pins instead."

# The scan ports keep their 10 ns test budget in functional mode, where
# scan_en holds the chains off, so that every port stays constrained.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ----------------------------------------------------------------------------
# Power and IR drop
# ----------------------------------------------------------------------------
[power]
mode     = "func"
corner   = "tt_025C_1v80"
workload = "test=workload"

# The 3% drop limit is shared with the chip grid, whose drop adds to the
# block's, so the block keeps to its share of 2.0%.
[[goal]]
figure = "ir_drop_pct"
max    = 2.0
