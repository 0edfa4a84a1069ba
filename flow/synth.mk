# Avulsion-XCOR synthesis under ORFS
# The root Makefile sets XCOR_ROOT, XCOR_KIT (run-time copies of the SRAM views) and XCOR_VERILOG.

export DESIGN_NAME = xcor
export DESIGN_NICKNAME = xcor
export PLATFORM = sky130hd
export NUM_CORES = 8

# sources and constraints
export VERILOG_FILES = $(XCOR_VERILOG)
export VERILOG_INCLUDE_DIRS = $(XCOR_ROOT)/rtl
export SDC_FILE = $(XCOR_ROOT)/constraints/xcor_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 13333

# SRAM views
# Both are run-time copies: the Liberty without the kit's 0.04 ns slew limit on the address and
# mask pins, and the LEF with an antenna gate area on every input pin.
SRAM_MASTERS = sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS = $(foreach master,$(SRAM_MASTERS),$(XCOR_KIT)/$(master)_TT_1p8V_25C.lib)
export ADDITIONAL_LEFS = $(foreach master,$(SRAM_MASTERS),$(XCOR_KIT)/$(master).lef)
export ADDITIONAL_LIBS = $(SRAM_LIBS)

# corners
# Yosys maps against the slow corner, where the block is closed. The platform sets LIB_FILES to
# the typical view, so the value here must be an override.
SC_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
override LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export LIB_FILES
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)

# synthesis
# Modules keep their names so that floorplan and placement scripts can find units by instance path.
# The platform's adder map is left empty because its ripple chains of full adders (about 1.2 ns a
# bit at the slow corner) are far too slow for the NCO and tracker adds. ABC's area script, which
# also maps for delay, meets the clock where the speed script does not.
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ADDER_MAP_FILE =
# Enable flops are kept out: their scan twin, sedfxtp, adds about twice the delay of a plain
# scan flop to a slow-corner path.
export DONT_USE_CELLS = sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1

# later stages read these from our own scripts
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
