# Register-file ports and the routes over the crossbar at global route
REGFILE_ROUTE_REPORT ?= $(FLOW_DIR)/reports/regfile_route.txt
CROSSBAR_BOX ?=

.PHONY: regfile-route
regfile-route:
	@mkdir -p $(dir $(REGFILE_ROUTE_REPORT))
	IN_DB=$(FLOW_DIR)/5_1_global_route.odb REPORT=$(REGFILE_ROUTE_REPORT) CROSSBAR_BOX="$(CROSSBAR_BOX)" \
	  $(ROUTER_RUN) -log $(REGFILE_ROUTE_REPORT:.txt=.log) flow/report_route.tcl > /dev/null \
	  || { tail -20 $(REGFILE_ROUTE_REPORT:.txt=.log); exit 1; }
	@cat $(REGFILE_ROUTE_REPORT)
