# ECO 2: the FAS error in FAS bytes 2 and 3, and the ID 0x4F54_0002 (release 1.5)
# The patches apply on top of ECO 1's patched copy, which is release 1.4's RTL. Release 1.5's
# metal-only stage builds the change from release 1.4's spares, and the copy is the RTL that its
# bench and equivalence are judged against.

ECO2_DIR := $(BUILD)/eco2
ECO2_PATCHES := $(ECO1_PATCHES) eco/eco2/rtl.patch eco/eco2/test.patch
ECO2_CONFIG := signoff/$(TOP)_1_5.toml
ECO2_TEST_ONLY := $(BUILD)/eco2_test_only

.PHONY: eco2-source eco2-synth eco2-test eco2-bench-on-1.4 eco2-faults

# Patched copies
# The copy is made again only when a copied file, a patch or the script changes.
$(ECO2_DIR)/source.sha256: FORCE
	$(call content_stamp,$$(find $(ECO1_COPIED) -type f -not -path '*/__pycache__/*' | LC_ALL=C sort) \
	  $(ECO2_PATCHES) scripts/eco_source.py,)

$(ECO2_DIR)/design.json $(ECO2_DIR)/rtl.f &: $(ECO2_DIR)/source.sha256
	python3 scripts/eco_source.py --out $(ECO2_DIR) $(ECO2_PATCHES)

eco2-source: $(ECO2_DIR)/design.json

# The test part alone, on release 1.4's RTL
$(ECO2_TEST_ONLY)/design.json: $(ECO2_DIR)/source.sha256
	python3 scripts/eco_source.py --out $(ECO2_TEST_ONLY) $(ECO1_PATCHES) eco/eco2/test.patch

eco2-synth: $(ECO2_DIR)/syn/$(TOP).v

# Bench of the ECO, for every landing
eco2-test: $(ECO2_DIR)/design.json
	signoff run $(ECO2_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/test_eco2

# The new checks must fail on release 1.4's RTL
# It passes only where the design check passed and the bench failed, and lists each run's verdict.
eco2-bench-on-1.4: $(ECO2_TEST_ONLY)/design.json
	@out=$(BUILD)/signoff/eco2_bench_on_1.4; \
	signoff run $(ECO2_CONFIG) -D eco=$(ECO2_TEST_ONLY) --only design,bench --out $$out || true; \
	python3 -c 'import json, sys; checks = json.load(open(sys.argv[1]))["checks"]; bench = checks.get("bench", {}); \
	  print("\n".join("eco2: %s %s on release 1.4" % (item["name"], item["status"]) \
	                  for item in bench.get("items", []) if item["name"].startswith("run/"))); \
	  sys.exit(0 if checks.get("design", {}).get("status") == "pass" and bench.get("status") == "fail" else 1)' \
	  $$out/report.json \
	  && echo "eco2: the bench fails on release 1.4's RTL, as it must" \
	  || { echo "eco2: the bench did not fail on release 1.4's RTL"; exit 1; }

# The review's faults, planted in the copy, must fail the bench
# Each fault patch goes on top of ECO 2's patches. A fault counts as caught only where the design
# check passes and the FAS error run fails with a message of the kind that the fault must raise.
# fas_error_early sends exactly one FAS error per request, so it must be caught by the frame that a
# request held from frame 0's start edge, or the edge after, goes into.
# The sign-off runs go one at a time, since each builds and runs the whole bench.
ECO2_FAULT_RUN := test=fas_error_and_id,seed=12

define eco2_fault
echo "eco2 fault $(1): copy with tests/faults/eco2_$(1).patch"; \
python3 scripts/eco_source.py --out $(BUILD)/eco2_fault_$(1) $(ECO2_PATCHES) tests/faults/eco2_$(1).patch; \
out=$(BUILD)/signoff/eco2_fault_$(1); \
signoff run $(ECO2_CONFIG) -D eco=$(BUILD)/eco2_fault_$(1) -j $(THREADS) --only design,bench --out $$out || true; \
verdict=$$(python3 -c 'import json, sys; checks = json.load(open(sys.argv[1]))["checks"]; \
  runs = {item["name"]: item["status"] for item in checks.get("bench", {}).get("items", [])}; \
  print(checks.get("design", {}).get("status"), runs.get("run/" + sys.argv[2]))' $$out/report.json $(ECO2_FAULT_RUN) || echo "no report"); \
line=$$(grep -m 1 -E '$(2)' "$$out/bench/run.$(ECO2_FAULT_RUN).log" || true); \
if [ "$$verdict" = "pass fail" ] && [ -n "$$line" ]; then \
  results+=("eco2 fault $(1): caught, $$line"); \
else \
  results+=("eco2 fault $(1): NOT caught, design and $(ECO2_FAULT_RUN) gave $$verdict, matching line: $${line:-none}"); \
  missed=$$((missed + 1)); \
fi;
endef

eco2-faults: $(ECO2_PATCHES)
	@missed=0; results=(); \
	$(call eco2_fault,id_from_address,ERROR read (hold|data)) \
	$(call eco2_fault,fe_from_request,ERROR fas error) \
	$(call eco2_fault,fas_error_early,ERROR fas error: request held from c[0-9]+ went into frame 0 instead of frame 1) \
	printf '%s\n' "$${results[@]}"; \
	exit $$missed
