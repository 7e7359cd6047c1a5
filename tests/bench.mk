# Rate runs and the reset assertion unit test

.PHONY: bench-rate bench-units bench-reset-assert bench-lane-bank

# Largest gaps that must give no ODU-AIS, from a source that makes them up and from one that does not
GAP_MAX_BURST ?= 400
GAP_MAX_EVEN ?= 400

bench-rate:
	GAP_MAX_BURST=$(GAP_MAX_BURST) GAP_MAX_EVEN=$(GAP_MAX_EVEN) bash tests/run_bench.sh --long

bench-reset-assert:
	bash tests/run_bench.sh --reset-assert

bench-units:
	bash tests/run_bench.sh --units

bench-lane-bank:
	bash tests/run_bench.sh --lane-bank
