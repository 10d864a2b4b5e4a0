BENCH_BAD_DIR := $(BUILD)/bench-drain-bad
BENCH_SOURCES = rtl/macro/fakeram_256x128.v tb/cells/ICGx1_ASAP7_75t_L.sv \
  $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")

.PHONY: bench-drain-bad

# the bench with a host that stops taking deliveries must end in its drain watchdog
# the C++ is built without optimisation, because the bench's test sequence is one large coroutine
bench-drain-bad:
	mkdir -p $(BENCH_BAD_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module tmu_tb \
	  --Mdir $(BENCH_BAD_DIR)/obj -o bench -j $(THREADS) -CFLAGS -O0 \
	  $(BENCH_SOURCES) tests/cases/bench_drain_bad.sv > $(BENCH_BAD_DIR)/build.log 2>&1 || { tail -20 $(BENCH_BAD_DIR)/build.log; exit 1; }
	$(BENCH_BAD_DIR)/obj/bench +test=ordering > $(BENCH_BAD_DIR)/run.log 2>&1; \
	  grep -m1 'BENCH FAIL no drain within' $(BENCH_BAD_DIR)/run.log || { tail -20 $(BENCH_BAD_DIR)/run.log; \
	  echo "bench-drain-bad: the bench did not fail its drain"; exit 1; }
