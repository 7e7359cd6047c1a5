# Rate runs and the reset assertion unit test

.PHONY: bench-rate bench-reset-assert

# Largest gaps that must give no ODU-AIS, from a backlog source and from an even source (0 leaves it unchecked)
GAP_MAX_BURST ?= 240
GAP_MAX_EVEN ?= 0

bench-rate:
	GAP_MAX_BURST=$(GAP_MAX_BURST) GAP_MAX_EVEN=$(GAP_MAX_EVEN) bash tests/run_bench.sh --long

bench-reset-assert:
	bash tests/run_bench.sh --reset-assert
