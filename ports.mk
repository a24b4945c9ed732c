# che: pin nets of the routed block's ports, included by the top Makefile

# PORT_NETS_SOURCE is the build folder whose routed design is read (revision B:
# PORT_NETS_SOURCE=$(REVB_DIR)).
PORT_NETS_SOURCE ?= $(B)
PORT_NETS_TABLE := $(PORT_NETS_SOURCE)/reports/port_nets.txt
PORT_NET_MAX_LENGTH_UM ?= 100
PORT_NET_MAX_CAP_FF ?= 30
PORT_NET_MAX_CELLS ?= 1
CHECK_PORT_NETS = python3 flow/check_port_nets.py --netlist $(PORT_NETS_SOURCE)/final.v --max-length-um $(PORT_NET_MAX_LENGTH_UM) \
  --max-cap-ff $(PORT_NET_MAX_CAP_FF) --max-cells $(PORT_NET_MAX_CELLS)

.PHONY: port-nets port-nets-fault

port-nets: $(PORT_NETS_TABLE)
	$(CHECK_PORT_NETS) --table $(PORT_NETS_TABLE) > $(PORT_NETS_SOURCE)/reports/port_nets_check.txt; \
	  status=$$?; cat $(PORT_NETS_SOURCE)/reports/port_nets_check.txt; exit $$status

# The routed design is read as it stands and is not a prerequisite, so this
# rule never starts a layout stage, and the table is written afresh on every call.
$(PORT_NETS_TABLE): FORCE
	test -s $(PORT_NETS_SOURCE)/final.odb
	test -s $(PORT_NETS_SOURCE)/final_slow.spef
	@mkdir -p $(@D)
	rm -f $@
	$(call run_logged,PORT_NETS_SOURCE=$(PORT_NETS_SOURCE) PORT_NETS_TABLE=$@ $(PNR) flow/port_nets.tcl,port_nets_$(notdir $(PORT_NETS_SOURCE)))

# The check must fail once on a copy of the table with one port's pin net
# made longer than the bound, once on a copy without that port's line and once
# on a copy with one cell more on its net. The port is the first one within
# every bound with exactly the bound's cells, and none of its misses may be in
# the check of the table itself.
PORT_NETS_FAULT_DIR := $(PORT_NETS_SOURCE)/check/port_nets
PORT_NET_CELLS_OVER = $(shell expr $(PORT_NET_MAX_CELLS) + 1)

port-nets-fault:
	@mkdir -p $(PORT_NETS_FAULT_DIR)
	test -s $(PORT_NETS_TABLE)
	awk -v length_bound=$(PORT_NET_MAX_LENGTH_UM) -v cap_bound=$(PORT_NET_MAX_CAP_FF) -v cell_bound=$(PORT_NET_MAX_CELLS) \
	  'NR > 2 && $$4 <= length_bound && $$5 <= cap_bound && $$6 == cell_bound { print $$1; exit }' \
	  $(PORT_NETS_TABLE) > $(PORT_NETS_FAULT_DIR)/port
	test -s $(PORT_NETS_FAULT_DIR)/port
	$(CHECK_PORT_NETS) --table $(PORT_NETS_TABLE) > $(PORT_NETS_FAULT_DIR)/table.log 2>&1; test $$? -le 1
	port=$$(cat $(PORT_NETS_FAULT_DIR)/port); ! grep -F -e "$$port: routed length" -e "$$port: port of the netlist missing" \
	  -e "$$port: $(PORT_NET_CELLS_OVER) cells other than antenna diodes" $(PORT_NETS_FAULT_DIR)/table.log

	port=$$(cat $(PORT_NETS_FAULT_DIR)/port); awk -v port="$$port" -v bound=$(PORT_NET_MAX_LENGTH_UM) \
	  '$$1 == port { $$4 = sprintf("%.1f", bound + 50) } { print }' $(PORT_NETS_TABLE) > $(PORT_NETS_FAULT_DIR)/long.txt
	$(CHECK_PORT_NETS) --table $(PORT_NETS_FAULT_DIR)/long.txt > $(PORT_NETS_FAULT_DIR)/long.log 2>&1; test $$? -eq 1
	port=$$(cat $(PORT_NETS_FAULT_DIR)/port); grep -F "$$port: routed length" $(PORT_NETS_FAULT_DIR)/long.log

	port=$$(cat $(PORT_NETS_FAULT_DIR)/port); awk -v port="$$port" '$$1 != port' $(PORT_NETS_TABLE) > $(PORT_NETS_FAULT_DIR)/no_port.txt
	$(CHECK_PORT_NETS) --table $(PORT_NETS_FAULT_DIR)/no_port.txt > $(PORT_NETS_FAULT_DIR)/no_port.log 2>&1; test $$? -eq 1
	port=$$(cat $(PORT_NETS_FAULT_DIR)/port); grep -F "$$port: port of the netlist missing from the table" $(PORT_NETS_FAULT_DIR)/no_port.log

	port=$$(cat $(PORT_NETS_FAULT_DIR)/port); awk -v port="$$port" \
	  '$$1 == port { $$6 += 1; $$7 = ($$7 == "-" ? "" : $$7 ",") "sg13g2_buf_2:50.0" } { print }' \
	  $(PORT_NETS_TABLE) > $(PORT_NETS_FAULT_DIR)/second_cell.txt
	$(CHECK_PORT_NETS) --table $(PORT_NETS_FAULT_DIR)/second_cell.txt > $(PORT_NETS_FAULT_DIR)/second_cell.log 2>&1; test $$? -eq 1
	port=$$(cat $(PORT_NETS_FAULT_DIR)/port); grep -F "$$port: $(PORT_NET_CELLS_OVER) cells other than antenna diodes" \
	  $(PORT_NETS_FAULT_DIR)/second_cell.log
