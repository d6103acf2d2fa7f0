# ============================================================================
# libraries.tcl  Technology, cell and SRAM views for OpenROAD
# ============================================================================

source flow/settings.tcl
set_thread_count $thread_count

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef

read_liberty $slow_lib
read_liberty $sram_lib
