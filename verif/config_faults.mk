# Configuration and reset faults of the engine, on the RTL: one simulation a test

.PHONY: config-faults config-faults-fails

CONFIG_FAULTS_DIR := $(SIM_BUILD)/config_faults
CONFIG_FAULTS_BENCH := verif/config_faults_tb.sv
CONFIG_FAULTS_TESTS := code14_clear reset_response reset_staging scan_shift
CONFIG_FAULTS_SECONDS ?= 900

# $(1) log folder, $(2) engine sources, $(3) PASS or FAIL, the verdict every test must
# reach. A test passes only on a clean exit with its own PASS line. A run that was
# stopped, or that failed a design assertion, fails even when the bench printed PASS,
# so the result line is followed by the exit status and the number of such messages.
define config_faults_run
	@mkdir -p $(1)
	@test -n "$(2)" || { echo "no engine sources given"; exit 1; }
	@wrong=0; \
	for test in $(CONFIG_FAULTS_TESTS); do \
	  log=$(1)/$$test.log; start=$$(date +%s); \
	  timeout $(CONFIG_FAULTS_SECONDS) $(call sim_bench,config_faults_tb,,,$(RTL_MODELS) $(2) \
	    $(CONFIG_FAULTS_BENCH)) +test=$$test > $$log 2>&1; \
	  status=$$?; seconds=$$(( $$(date +%s) - start )); \
	  grep -m 5 '^FAIL' $$log; grep -E "^$$test[ :]" $$log; \
	  result=$$(grep -E "^config faults $$test: (PASS|FAIL)" $$log | tail -1); \
	  assertions=$$(grep -c 'write data changed one cycle before a memory write' $$log); \
	  echo "$${result:-config faults $$test: FAIL (no result line)}"; \
	  if [ $$status -eq 0 ] && [ $$assertions -eq 0 ] && echo "$$result" | grep -q ': PASS'; then verdict=PASS; \
	  else verdict=FAIL; fi; \
	  if [ $$verdict != $(3) ]; then wrong=$$((wrong + 1)); fi; \
	  echo "  $$verdict $$test: exit $$status, $$assertions write-data assertion messages, $$seconds s, log $$log"; \
	done; \
	if [ $$wrong -ne 0 ]; then echo "config faults: $$wrong of $(words $(CONFIG_FAULTS_TESTS)) tests not $(3)"; exit 1; fi; \
	echo "config faults: all $(words $(CONFIG_FAULTS_TESTS)) tests $(3)"
endef

config-faults:
	$(call config_faults_run,$(CONFIG_FAULTS_DIR),$(SIM_ENGINE_RTL),PASS)

# The configuration master and tile configuration as they were before the four faults
# were mended (commit 7f0ccc1) must fail every test.
CONFIG_FAULTS_BAD_COMMIT := 7f0ccc1
CONFIG_FAULTS_BAD_FILES := rtl/config_master.sv rtl/tile_config.sv
CONFIG_FAULTS_BAD_DIR := $(CONFIG_FAULTS_DIR)/before_mend
config-faults-fails:
	@mkdir -p $(CONFIG_FAULTS_BAD_DIR)/rtl
	@for file in $(CONFIG_FAULTS_BAD_FILES); do \
	  git show $(CONFIG_FAULTS_BAD_COMMIT):$$file > $(CONFIG_FAULTS_BAD_DIR)/$$file || exit 1; \
	  if cmp -s $$file $(CONFIG_FAULTS_BAD_DIR)/$$file; then echo "$$file is unchanged since $(CONFIG_FAULTS_BAD_COMMIT)"; exit 1; fi; \
	done
	$(call config_faults_run,$(CONFIG_FAULTS_BAD_DIR),$(filter-out $(CONFIG_FAULTS_BAD_FILES),$(SIM_ENGINE_RTL)) \
	  $(addprefix $(CONFIG_FAULTS_BAD_DIR)/,$(CONFIG_FAULTS_BAD_FILES)),FAIL)
