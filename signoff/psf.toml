# ============================================================================
# psf.toml  Sign-off configuration of the base design
# ============================================================================

include = "signoff/psf.limits.toml"
design  = "design.json"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
[files]
synth = "build/flow/synth.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# The kit's corners serve: ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95.
[[mode]]
name = "func"
sdc  = ["constraints/psf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/psf_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/psf_capture.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The flow writes this copy of the kit's LEF with an antenna gate area on
# every input pin.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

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
