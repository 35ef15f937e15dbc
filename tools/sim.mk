SIM_BUILD ?= build/tb
SIM_SEED ?= 1
SIM_THREADS ?= 4
SIM_TESTS ?= workload single crossbar telemetry_clear late_descriptor reset_core reset_tm reset_cfg reset_phase registers \
  single_port link_restart
SIM_EXTRA ?=

SIM_KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_RTL := rtl/emi_pkg.sv $(filter-out rtl/emi_pkg.sv,$(sort $(wildcard rtl/*.v))) macros/fakeregfile_128x64.v
SIM_BENCH := tb/emi_reference.sv tb/emi_tb.sv
SIM_SOURCES := $(SIM_RTL) $(SIM_EXTRA) $(SIM_KIT_MODELS) $(SIM_BENCH)

.PHONY: sim-lint sim-verilator sim-fourstate sim-xcheck

$(SIM_BUILD)/files.f: $(SIM_RTL) $(SIM_BENCH) tb/emi_tests.svh
	mkdir -p $(SIM_BUILD)
	printf '%s\n' +incdir+tb $(SIM_SOURCES) > $@

sim-lint:
	verilator --lint-only -Wall -Wno-fatal -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -Wno-DECLFILENAME \
	  --top-module sausalito_emi $(SIM_RTL) $(SIM_EXTRA) $(SIM_KIT_MODELS)

# one build, then every run in turn; a run passes when its last line is BENCH PASS
$(SIM_BUILD)/verilator/Vemi_tb: $(SIM_BUILD)/files.f
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
	  --top-module emi_tb -Itb --build-jobs $(SIM_THREADS) --output-groups $(SIM_THREADS) \
	  --output-split-cfuncs 1000 -CFLAGS -O1 --Mdir $(SIM_BUILD)/verilator -o Vemi_tb \
	  -f $(SIM_BUILD)/files.f

sim-verilator: $(SIM_BUILD)/verilator/Vemi_tb
	@status=0; for test in $(SIM_TESTS); do \
	  start=$$(date +%s.%N); \
	  $(SIM_BUILD)/verilator/Vemi_tb +test=$$test +seed=$(SIM_SEED) +verilator+quiet > $(SIM_BUILD)/$$test.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v -e '^- ' -e '^FIGURE ' $(SIM_BUILD)/$$test.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ]; then verdict=pass; else verdict=FAIL; status=1; fi; \
	  printf '%-12s %-5s %6.1f s  %s\n' $$test $$verdict $$seconds "$$(grep -m 1 ERROR $(SIM_BUILD)/$$test.log)"; \
	done; exit $$status

sim-fourstate: $(SIM_BUILD)/files.f
	@status=0; for test in $(SIM_TESTS); do \
	  poppy sim -f $(SIM_BUILD)/files.f --top emi_tb --seed $(SIM_SEED) --threads $(SIM_THREADS) \
	    +test=$$test +seed=$(SIM_SEED) > $(SIM_BUILD)/poppy_$$test.log 2>&1 || status=1; \
	  last=$$(grep -v -e '^poppy: ' -e ': warning: ' -e '^FIGURE ' $(SIM_BUILD)/poppy_$$test.log | tail -n 1); \
	  [ "$$last" = "BENCH PASS" ] || status=1; \
	  printf '%-12s %s\n' $$test "$$(grep -m 1 -e '^ERROR' -e 'BENCH PASS' $(SIM_BUILD)/poppy_$$test.log)"; \
	done; exit $$status

# the partition alone, with a traffic manager at its own pins
LINK_TESTS ?= restart core_reset tm_reset both_resets
LINK_BENCH := tb/emi_reference.sv tb/emi_port_link_tb.sv

.PHONY: sim-link sim-link-fourstate

$(SIM_BUILD)/link/Vemi_port_link_tb: $(SIM_RTL) $(LINK_BENCH)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
	  --top-module emi_port_link_tb --build-jobs $(SIM_THREADS) -CFLAGS -O1 --Mdir $(SIM_BUILD)/link \
	  -o Vemi_port_link_tb $(SIM_RTL) $(SIM_KIT_MODELS) $(LINK_BENCH)

sim-link: $(SIM_BUILD)/link/Vemi_port_link_tb
	@status=0; for test in $(LINK_TESTS); do \
	  $(SIM_BUILD)/link/Vemi_port_link_tb +test=$$test +seed=$(SIM_SEED) +verilator+quiet > $(SIM_BUILD)/link_$$test.log 2>&1; \
	  last=$$(grep -v -e '^- ' $(SIM_BUILD)/link_$$test.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ]; then verdict=pass; else verdict=FAIL; status=1; fi; \
	  printf '%-12s %-5s %s\n' $$test $$verdict "$$(grep -m 1 ERROR $(SIM_BUILD)/link_$$test.log)"; \
	done; exit $$status

$(SIM_BUILD)/link_files.f: $(SIM_RTL) $(LINK_BENCH)
	mkdir -p $(SIM_BUILD)
	printf '%s\n' $(SIM_RTL) $(SIM_KIT_MODELS) $(LINK_BENCH) > $@

sim-link-fourstate: $(SIM_BUILD)/link_files.f
	@status=0; for test in $(LINK_TESTS); do \
	  poppy sim -f $(SIM_BUILD)/link_files.f --top emi_port_link_tb --seed $(SIM_SEED) --threads $(SIM_THREADS) \
	    +test=$$test +seed=$(SIM_SEED) > $(SIM_BUILD)/poppy_link_$$test.log 2>&1 || status=1; \
	  last=$$(grep -v -e '^poppy: ' -e ': warning: ' $(SIM_BUILD)/poppy_link_$$test.log | tail -n 1); \
	  [ "$$last" = "BENCH PASS" ] || status=1; \
	  printf '%-12s %s\n' $$test "$$(grep -m 1 -e '^ERROR' -e 'BENCH PASS' $(SIM_BUILD)/poppy_link_$$test.log)"; \
	done; exit $$status

# four states from power-up: no control output may be unknown once reset has acted
sim-xcheck:
	mkdir -p $(SIM_BUILD)
	poppy sim $(SIM_RTL) $(SIM_EXTRA) $(SIM_KIT_MODELS) tb/emi_xcheck_tb.sv --top emi_xcheck_tb \
	  --seed $(SIM_SEED) --threads $(SIM_THREADS) > $(SIM_BUILD)/xcheck.log 2>&1; \
	  status=$$?; tail -n 3 $(SIM_BUILD)/xcheck.log; \
	  [ $$status -eq 0 ] && grep -qx 'XCHECK PASS' $(SIM_BUILD)/xcheck.log

# scan shift on the bench and netlist copies that scan-bench-LEVEL writes
SCAN_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v) \
  $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v)

.PHONY: scan-shift
scan-shift: scan-shift-emi_port scan-shift-sausalito_emi

scan-shift-%: scan-bench-%
	poppy sim -nospecify --top scan_shift_tb --seed $(SIM_SEED) --threads $(SIM_THREADS) \
	  $(SCAN_MODELS) macros/fakeregfile_128x64.v $(if $(SCAN_PARTITION_$*),$(SCAN_BUILD)/$*/partition.v) \
	  $(SCAN_BUILD)/$*/netlist.v $(SCAN_BUILD)/$*/scan_shift_tb.sv > $(SCAN_BUILD)/$*/scan_shift.log 2>&1; \
	  status=$$?; grep -e '^ERROR' -e '^chains ' -e '^SCAN ' $(SCAN_BUILD)/$*/scan_shift.log | head -n 60; \
	  [ $$status -eq 0 ] && grep -qx 'SCAN PASS' $(SCAN_BUILD)/$*/scan_shift.log
