# BUDGET VIEWS
# The slice's timing views with every data pin's arcs set to its port budget (scripts/budget_view.py), for a top
# that is optimized against its share of each budget. Every stage of the top after placement reads these
# (flow/top/corners.tcl), in both products.
BUDGET_VIEWS := $(SLICE_DIR)/views/budget
# Pass-through pins face the other slice of a hop, whose own pin holds the hop's budget.
BUDGET_KEEP ?= thru_outer_.*

.PHONY: budget-views

# The budgets are derived and judged for setup at SS and for hold at FF, so the SS view takes the setup budgets and
# the FF view the hold budgets; each keeps its own arcs of the other kind.
BUDGET_CHECKS_SS := setup
BUDGET_CHECKS_FF := hold

$(BUDGET_VIEWS)/rdt_slice_%.lib: $(SLICE_DIR)/views/rdt_slice_%.lib $(SLICE_DIR)/views/rdt_slice_%.insertion $(SLICE_SDC) \
    scripts/budget_view.py scripts/port_budgets.py
	mkdir -p $(@D)
	python3 scripts/budget_view.py --view $< --insertion $(SLICE_DIR)/views/rdt_slice_$*.insertion --sdc $(SLICE_SDC) \
	    --keep '$(BUDGET_KEEP)' --checks $(BUDGET_CHECKS_$*) --out $@

budget-views: $(BUDGET_VIEWS)/rdt_slice_SS.lib $(BUDGET_VIEWS)/rdt_slice_FF.lib

# The top is built again when the content of the budget views changes.
$(BUDGET_VIEWS)/inputs.sha: $(call stamp,$(BUDGET_VIEWS)/inputs.sha,\
    $(wildcard $(BUDGET_VIEWS)/rdt_slice_SS.lib $(BUDGET_VIEWS)/rdt_slice_FF.lib),)

$(TOP_DIR)/cts/plaster_rdt.odb: $(BUDGET_VIEWS)/inputs.sha
