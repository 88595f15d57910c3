# Static IR-drop maps

IR_DIR      ?= build/signoff/chukar/ir
IR_OUTPUT   ?= $(FLOW_WORK_HOME)/reports
IR_SUPPLY   ?= 0.7
IR_DIE_AREA ?= $(or $(DIE_AREA),0 0 303.264 189.540)
IR_TILE     ?= 1.5
# The block's share of the specification's drop limit, in % of the supply (the specification, Power
# grid). Both rails share this colour scale.
IR_LIMIT    ?= 1

.PHONY: ir-map

# Worst drop per tile of each rail, drawn over the die, and a summary
ir-map:
	$(PYTHON) scripts/ir_map.py --dir $(IR_DIR) --out $(IR_OUTPUT) --supply $(IR_SUPPLY) \
	  --die $(IR_DIE_AREA) --tile $(IR_TILE) --limit $(IR_LIMIT) --power VDD --ground VSS
