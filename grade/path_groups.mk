# che: worst setup and recovery path of each named group of paths, for the run records

PATH_GROUPS_STAGE ?= route_global

.PHONY: path-groups path-groups-fault

# The stage's database is an order-only prerequisite, so that its date never
# starts it again. Its hashed inputs still do, like those of every stage, so
# make -o $(B)/STAGE.odb reads a database as it stands.
path-groups: | $(B)/$(PATH_GROUPS_STAGE).odb
	$(call run_logged,PATH_GROUPS_STAGE=$(PATH_GROUPS_STAGE) $(FLOW_ENV) $(PNR) flow/path_groups.tcl,path_groups_$(PATH_GROUPS_STAGE))
	@awk 'NF == 0 && ++blank == 3 { exit } { print }' $(B)/reports/$(PATH_GROUPS_STAGE)_path_groups.txt

# The report must stop with an error, after writing its table, when a group
# that must have paths finds none. The copy names a reset pin that does not
# exist, and writes its own report beside the real one.
PATH_GROUPS_FAULT_SCRIPT := $(B)/reports/path_groups_fault.tcl
PATH_GROUPS_FAULT_LOG := $(B)/logs/path_groups_fault.log

path-groups-fault: | $(B)/$(PATH_GROUPS_STAGE).odb
	@mkdir -p $(B)/reports $(B)/logs
	sed -e 's/\[objects ports rst_n\]/[objects ports rst_n_missing]/' \
	  -e 's/_path_groups\.txt/_path_groups_fault.txt/' \
	  -e 's|\[file dirname \[info script\]\]|flow|' flow/path_groups.tcl > $(PATH_GROUPS_FAULT_SCRIPT)
	grep -q 'objects ports rst_n_missing' $(PATH_GROUPS_FAULT_SCRIPT)
	grep -q '_path_groups_fault\.txt' $(PATH_GROUPS_FAULT_SCRIPT)
	! grep -q 'info script' $(PATH_GROUPS_FAULT_SCRIPT)
	PATH_GROUPS_STAGE=$(PATH_GROUPS_STAGE) $(FLOW_ENV) $(PNR) $(PATH_GROUPS_FAULT_SCRIPT) > $(PATH_GROUPS_FAULT_LOG) 2>&1; test $$? -ne 0
	grep 'no path in 3 reset from the pin, shift' $(PATH_GROUPS_FAULT_LOG)
	grep 'ports rst_n_missing matches nothing' $(B)/reports/$(PATH_GROUPS_STAGE)_path_groups_fault.txt
