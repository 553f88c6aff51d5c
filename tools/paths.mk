# Included by the top Makefile and run from the repository root. Reads a final layout and
# builds nothing: the layout must exist.

OPENROAD ?= openroad
PYTHON ?= python3

# INPUTS
PATHS_BUILD ?= build/fragment_engine
PATHS_CONFIG ?= flow/config.tcl
PATHS_DIR ?= $(PATHS_BUILD)/paths
PATHS_THREADS ?= 4
# Empty for the settings' constraints in mode func. A written SDC (final/*_func.sdc) keeps
# the reference pins of the session that wrote it, so its port budgets differ a little.
PATHS_SDC ?=
# Empty for a fresh extraction of the final DEF in each session, as sign-off makes it
PATHS_SPEF_SLOW ?=
PATHS_SPEF_FAST ?=

.PHONY: paths paths-cases

# WORST PATHS
# One session a corner, side by side: setup at the slow corner, hold at the fast one
paths:
	@mkdir -p $(PATHS_DIR)
	@rm -f $(PATHS_DIR)/*.rpt $(PATHS_DIR)/session_*.txt $(PATHS_DIR)/summary.txt
	@pids=""; \
	for corner in slow fast; do \
	  case $$corner in slow) spef="$(PATHS_SPEF_SLOW)";; fast) spef="$(PATHS_SPEF_FAST)";; esac; \
	  FLOW_CONFIG=$(PATHS_CONFIG) FLOW_BUILD=$(PATHS_BUILD) PATHS_CORNER=$$corner PATHS_DIR=$(PATHS_DIR) \
	    PATHS_SDC="$(PATHS_SDC)" PATHS_SPEF="$$spef" PATHS_THREADS=$(PATHS_THREADS) \
	    $(OPENROAD) -no_init -threads $(PATHS_THREADS) -exit scripts/worst_paths.tcl \
	    > $(PATHS_DIR)/$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in slow fast; do \
	  grep -q "^worst paths: $$corner corner reported" $(PATHS_DIR)/$$corner.log || { \
	    echo "FAIL  worst paths: the $$corner session stopped, see $(PATHS_DIR)/$$corner.log"; \
	    grep -E "^(FAIL|\[ERROR)|^Error" $(PATHS_DIR)/$$corner.log | head -n 3; status=1; }; \
	done; \
	$(PYTHON) scripts/worst_paths.py $(PATHS_DIR) || status=1; \
	exit $$status

# BAD INPUTS
# Copies of the reports of make paths, each broken in one way, on which the summary must
# fail with the message given.
PATHS_CASES := $(PATHS_DIR)/cases
PATHS_CASE_LIST := no-extraction:"no 'extraction' line" truncated:"is cut short" missing:"can't be read" empty:"is empty" no-paths:"no path in the report" \
  wrong-corner:"written at the slow corner"

paths-cases:
	@test -f $(PATHS_DIR)/summary.txt || { echo "FAIL  paths cases: no reports in $(PATHS_DIR) (make paths)"; exit 1; }
	@failed=0; \
	for entry in $(PATHS_CASE_LIST); do \
	  name=$${entry%%:*}; text=$${entry#*:}; folder=$(PATHS_CASES)/$$name; \
	  rm -rf $$folder; mkdir -p $$folder; \
	  cp $(PATHS_DIR)/*.rpt $(PATHS_DIR)/session_*.txt $$folder/; \
	  case $$name in \
	    truncated) head -n -8 $(PATHS_DIR)/setup_ports.rpt > $$folder/setup_ports.rpt;; \
	    missing) rm $$folder/hold.rpt;; \
	    empty) : > $$folder/setup_reg_to_reg.rpt;; \
	    no-paths) echo "No paths found." > $$folder/setup_ports.rpt;; \
	    wrong-corner) cp $(PATHS_DIR)/session_slow.txt $$folder/session_fast.txt;; \
	    no-extraction) sed -i '/^extraction /d' $$folder/session_fast.txt;; \
	  esac; \
	  $(PYTHON) scripts/worst_paths.py $$folder > $$folder/log 2>&1; status=$$?; \
	  if test $$status -eq 1 && grep -qF "$$text" $$folder/log; then \
	    echo "ok    $$name: $$(grep '^FAIL' $$folder/log)"; \
	  else \
	    echo "FAIL  $$name: the summary exited $$status without '$$text', see $$folder/log"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0
