# The project's own checks of what sign-off leaves out, on both levels' routed databases

checks_top_results := build/disp_top/results/asap7/disp_top/eco
checks_bank_results := build/disp_bank/results/asap7/disp_bank/eco
checks_bank_signoff := build/signoff/disp_bank
checks_top_signoff := build/signoff/disp_top

.PHONY: checks check-flat-timing check-idle-power check-ir-split port-budgets

checks: check-flat-timing check-idle-power check-ir-split

# Setup, hold and port-register skew across both levels, slow and fast
check-flat-timing:
	scripts/flat_timing.tcl $(checks_top_results)/6_final.v $(checks_top_results)/6_final.spef \
	  $(checks_bank_results)/6_final.v $(checks_bank_results)/6_final.spef

# Idle against workload power of the standard cells, top and eight banks
check-idle-power:
	scripts/idle_power.py --top-netlist $(checks_top_results)/6_final.v \
	  --top-spef $(checks_top_results)/6_final.spef \
	  --bank-netlist $(checks_bank_results)/6_final.v --bank-spef $(checks_bank_results)/6_final.spef

# Both levels' static drops, read from their sign-off runs
check-ir-split:
	scripts/ir_split.py --bank $(checks_bank_signoff) --top $(checks_top_signoff)

# Slack of each port group against its budget, at both levels. A top run
# reads the bank views that it was built with.
PORT_BUDGETS_BANK_WORK ?= build/disp_bank
PORT_BUDGETS_TOP_WORK ?= build/disp_top
PORT_BUDGETS_BANK_RUN ?= $(PORT_BUDGETS_BANK_WORK)
PORT_BUDGETS_TOP_RUN ?= $(PORT_BUDGETS_TOP_WORK)
PORT_BUDGETS_DIR ?= build/checks/port_budgets

port-budgets:
	scripts/port_budgets.sh bank $(PORT_BUDGETS_BANK_WORK)/results/asap7/disp_bank/eco \
	  "$(PORT_BUDGETS_BANK_RUN)" $(PORT_BUDGETS_DIR)
	scripts/port_budgets.sh top $(PORT_BUDGETS_TOP_WORK)/results/asap7/disp_top/eco \
	  "$(PORT_BUDGETS_TOP_RUN)" $(PORT_BUDGETS_DIR) $(PORT_BUDGETS_TOP_WORK)/bank_views
