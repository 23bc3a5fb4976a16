# Layout tool command lines

PNR_TOOL := laypnr
# Runs repeat exactly only at a fixed thread count.
PNR_THREADS := 8
# the tool's own repair commands, behind procedures that the layout scripts call
PNR_HOOKS := tools/pnr_hooks.tcl
PNR_SETTINGS = $(shell $(PNR_TOOL) --version) threads=$(PNR_THREADS)

# The warning that switching neighbours could flip a net ahead of set or reset pins, which the route check
# fails on, and the excerpt of release 1.0's ECO log that shows it
PNR_COUPLING_WARNING := RSZ-9971
PNR_COUPLING_EXCERPT := tools/logs/eco-coupling-release-1.0.txt

# $(call pnr_run,SCRIPT,LOG): run a layout script with the flow's settings
pnr_run = @echo 'layout: $(1) > $(2)' && mkdir -p $(dir $(2)) && \
  $(PNR_ENV) /usr/bin/time -f '%e s elapsed, %M kB peak' -o $(2).time \
  $(PNR_TOOL) -no_splash -threads $(PNR_THREADS) -exit $(1) > $(2) 2>&1 || \
  { tail -n 30 $(2); exit 1; }

# $(call pnr_check,DESIGN,REPORT): the floorplan and scan check on a saved design, exit status kept
pnr_check = mkdir -p $(dir $(2)) && \
  $(PNR_ENV) CHECK_INPUT=$(1) $(PNR_TOOL) -no_splash -threads 1 -exit scripts/check_floorplan.tcl > $(2) 2>&1; \
  status=$$?; grep -E '^(PASS|FAIL|[0-9]+ misses)' $(2); exit $$status

# $(call pnr_script,SCRIPT,SETTINGS,LOG): a script that edits a copy of a saved design, on one thread
pnr_script = $(PNR_ENV) $(2) $(PNR_TOOL) -no_splash -threads 1 -exit $(1) > $(3) 2>&1 || { tail -n 20 $(3); exit 1; }

# $(call pnr_report,SCRIPT,SETTINGS,LOG): a report script on a saved design, its exit status kept
pnr_report = mkdir -p $(dir $(3)) && \
  $(PNR_ENV) $(2) $(PNR_TOOL) -no_splash -threads $(PNR_THREADS) -exit $(1) > $(3) 2>&1; \
  status=$$?; sed -n '/^\(\(clock\|lane\|route\|decap\|spare\|reset\|shift padding\) report\|skew table\) on/,$$p' $(3) | grep -v '^\[' ; exit $$status
