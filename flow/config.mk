# PIGNUT-TDE synthesis settings

export DESIGN_NAME     = pignut_tde
export DESIGN_NICKNAME = pignut_tde
export PLATFORM        = sky130hd

# sources and constraints
export PROJECT_DIR   ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export VERILOG_FILES  = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE       = $(PROJECT_DIR)/constraints/pignut_tde_flow.sdc
export SYNTH_HDL_FRONTEND = slang

# SRAM macros
# The views are run-time copies made by the Makefile: the Liberty without the macro's 0.04 ns pin slew limit,
# which no cell meets at the slow corner, and the LEF with antenna gate area on each input pin.
export MACRO_VIEW_DIR ?= $(PROJECT_DIR)/build/flow/macros
export ADDITIONAL_LEFS = $(MACRO_VIEW_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
                         $(MACRO_VIEW_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lef
export ADDITIONAL_LIBS = $(MACRO_VIEW_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lib \
                         $(MACRO_VIEW_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lib
export ADDITIONAL_GDS  = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds \
                         $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds

# keep module names on the cells
export SYNTH_HIERARCHICAL = 1

# map adders and logic for delay
# The stock adder map and ABC speed script give ripple adders that miss 12 ns at the slow corner. The area script maps for delay.
export ADDER_MAP_FILE :=
export SYNTH_ARGS      = -noabc
export ABC_AREA        = 1

# ABC reads its period in picoseconds, and the SDC is in nanoseconds.
export ABC_CLOCK_PERIOD_IN_PS = 12121

# threads: the project's Makefile pins the count and passes it as NUM_CORES
