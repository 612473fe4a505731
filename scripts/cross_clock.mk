# CROSS-CLOCK SLACK
# Setup and hold between axil_aclk and core_clk in func, and between any two
# clocks in shift, at the slow and fast corners on sign-off's extraction. The
# sessions run one after the other, one corner and one mode each.
# The SPEFs are not a prerequisite, so this target never starts an
# extraction. A missing SPEF fails the check, and make extract makes them.
CROSS_CLOCK_CORNERS ?= slow fast
CROSS_CLOCK_DIR = $(CHECKS_DIR)/cross_clock
CROSS_CLOCK_REPORT = $(CHECKS_DIR)/cross_clock.rpt
CROSS_CLOCK_RUNS = $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CROSS_CLOCK_CORNERS),$(mode)_$(corner)))

.PHONY: cross-clock
cross-clock:
	mkdir -p $(CROSS_CLOCK_DIR)
	status=0; \
	for run in $(CROSS_CLOCK_RUNS); do \
	    : > $(CROSS_CLOCK_DIR)/$$run.txt; \
	    CHECK_DESIGN=$(CHECK_LAYOUT) CHECK_SDC=$(CONSTRAINTS)_$${run%_*}.sdc CHECK_PARASITICS=$(PARASITICS) \
	    CHECK_CORNER=$${run#*_} CHECK_ROWS=$(CROSS_CLOCK_DIR)/$$run.txt \
	        $(call place_and_route,scripts/cross_clock.tcl,$(CROSS_CLOCK_DIR)/$$run.log) > /dev/null 2>&1 \
	        || { status=1; grep -h -E '^(cross_clock: .*FAIL|Error)' $(CROSS_CLOCK_DIR)/$$run.log \
	             || echo "cross_clock: $$run FAIL, see $(CROSS_CLOCK_DIR)/$$run.log"; }; \
	done; \
	awk -v layout=$(CHECK_LAYOUT) ' \
	    $$1 == "read" && NF == 4 { if (!($$3 in seen)) { seen[$$3] = 1; spefs[++spef_count] = $$3 }; next } \
	    $$1 == "slack" && NF == 10 && $$6 ~ /^[-+][0-9]+\.[0-9]+$$/ { rows[++row_count] = $$0; found[FILENAME]++; next } \
	    { printf "cross_clock: FAIL, cannot parse line %d of %s: %s\n", FNR, FILENAME, $$0; bad = 1 } \
	    END { \
	        print "layout      " layout; \
	        for (i = 1; i <= spef_count; i++) print (i == 1 ? "parasitics  " : "            ") spefs[i]; \
	        print ""; \
	        printf "%-5s  %-15s  %-5s  %-18s  %8s  %-9s  %-9s  %s\n", "mode", "corner", "check", "paths", \
	            "slack ns", "launch", "capture", "startpoint, endpoint"; \
	        for (i = 1; i <= row_count; i++) { \
	            split(rows[i], f, " "); \
	            printf "%-5s  %-15s  %-5s  %-18s  %8s  %-9s  %-9s  %s, %s\n", f[2], f[3], f[4], f[5], f[6], f[7], \
	                f[8], f[9], f[10]; \
	        } \
	        for (i = 1; i < ARGC; i++) if (!found[ARGV[i]]) { \
	            printf "cross_clock: FAIL, no rows in %s\n", ARGV[i]; bad = 1 \
	        } \
	        exit bad \
	    }' $(foreach run,$(CROSS_CLOCK_RUNS),$(CROSS_CLOCK_DIR)/$(run).txt) > $(CROSS_CLOCK_REPORT) || status=1; \
	if [ $$status -ne 0 ]; then \
	    echo "cross_clock: FAIL" >> $(CROSS_CLOCK_REPORT); \
	fi; \
	cat $(CROSS_CLOCK_REPORT); \
	exit $$status

# SRAM PATHS
# Worst setup and hold of each SRAM's reads (from its clock pin) and writes
# (into its inputs), and of the error unit's two hops, one corner and mode a
# session on sign-off's extraction, as for the cross-clock table.
SRAM_PATHS_DIR = $(CHECKS_DIR)/sram_paths
SRAM_PATHS_REPORT = $(CHECKS_DIR)/sram_paths.rpt

.PHONY: sram-paths
sram-paths:
	mkdir -p $(SRAM_PATHS_DIR)
	status=0; \
	for run in $(CROSS_CLOCK_RUNS); do \
	    : > $(SRAM_PATHS_DIR)/$$run.txt; \
	    CHECK_DESIGN=$(CHECK_LAYOUT) CHECK_SDC=$(CONSTRAINTS)_$${run%_*}.sdc CHECK_PARASITICS=$(PARASITICS) \
	    CHECK_CORNER=$${run#*_} CHECK_ROWS=$(SRAM_PATHS_DIR)/$$run.txt \
	        $(call place_and_route,scripts/sram_paths.tcl,$(SRAM_PATHS_DIR)/$$run.log) > /dev/null 2>&1 \
	        || { status=1; grep -h -E '^(sram_paths: .*FAIL|Error)' $(SRAM_PATHS_DIR)/$$run.log \
	             || echo "sram_paths: $$run FAIL, see $(SRAM_PATHS_DIR)/$$run.log"; }; \
	done; \
	awk -v layout=$(CHECK_LAYOUT) ' \
	    $$1 == "slack" && NF == 7 && $$6 ~ /^[-+][0-9]+\.[0-9]+$$/ { rows[++row_count] = $$0; found[FILENAME]++; next } \
	    { printf "sram_paths: FAIL, cannot parse line %d of %s: %s\n", FNR, FILENAME, $$0; bad = 1 } \
	    END { \
	        print "layout  " layout; \
	        printf "%-5s  %-15s  %-5s  %-32s  %8s  %s\n", "mode", "corner", "check", "paths", "slack ns", "endpoint"; \
	        for (i = 1; i <= row_count; i++) { \
	            split(rows[i], f, " "); \
	            printf "%-5s  %-15s  %-5s  %-32s  %8s  %s\n", f[2], f[3], f[4], f[5], f[6], f[7]; \
	        } \
	        for (i = 1; i < ARGC; i++) if (!found[ARGV[i]]) { \
	            printf "sram_paths: FAIL, no rows in %s\n", ARGV[i]; bad = 1 \
	        } \
	        exit bad \
	    }' $(foreach run,$(CROSS_CLOCK_RUNS),$(SRAM_PATHS_DIR)/$(run).txt) > $(SRAM_PATHS_REPORT) || status=1; \
	if [ $$status -ne 0 ]; then \
	    echo "sram_paths: FAIL" >> $(SRAM_PATHS_REPORT); \
	fi; \
	cat $(SRAM_PATHS_REPORT); \
	exit $$status
