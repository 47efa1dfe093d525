# gcd with a tight clock

MDE_ECO_CASE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(FLOW_HOME)/designs/asap7/gcd/config.mk

export SDC_FILE = $(MDE_ECO_CASE)/gcd.sdc
export MDE_SDC = $(SDC_FILE)

# Corners as in the project
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export HOLD_SLACK_MARGIN = 10

# Room for the hold buffers, as in the project's outline
export CORE_UTILIZATION = 45

# Leave timing repair to the ECO, so that the routed database misses setup and hold
export SKIP_CTS_REPAIR_TIMING = 1
export SKIP_INCREMENTAL_REPAIR = 1

# Clock settings of the project's ECO
export MDE_ROOT := $(abspath $(MDE_ECO_CASE)/../../..)
export MDE_ECO_BALANCE_WINDOW = 70
export MDE_BALANCE_STEP = 30
export MDE_BALANCE_ROUNDS = 10
export MDE_BALANCE_BUFFER = BUFx4_ASAP7_75t_L

# Leave the input ports unbuffered, so that the ECO's port buffering has work to do
export DONT_BUFFER_PORTS = 1
