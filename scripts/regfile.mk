# Register-file port figures of the final layout, with the parasitics of the full sign-off run
REGFILE_DEF ?= $(FLOW_DIR)/6_1_finish.def
REGFILE_NETLIST ?= $(FLOW_DIR)/6_1_finish.v
REGFILE_SPEF_SLOW ?= build/signoff/$(DESIGN)/parasitics/SS.spef
REGFILE_SPEF_FAST ?= build/signoff/$(DESIGN)/parasitics/FF.spef
REGFILE_REPORT ?= $(FLOW_DIR)/reports/regfile_ports.txt
export REGFILE_DEF REGFILE_NETLIST REGFILE_SPEF_SLOW REGFILE_SPEF_FAST REGFILE_REPORT

.PHONY: regfile-ports
regfile-ports:
	openroad -no_init -no_splash -exit scripts/regfile_ports.tcl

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
