# HAND-OFF CHECKS
# make views runs these on the bundle that flow/handoff.mk writes, and fails if one fails:
# - bundle: every file in MANIFEST and SHA256SUMS, the constraints plain SDC that source nothing,
#   the writers' logs clean, and the slice's and sensor's views the ones that sign-off read
# - port budgets: the table in the integration notes matches the slice's constraints
# - port slack: every port's worst setup and hold path, in each mode and corner, with the written
#   constraints and with the project's, on the bundle's netlist and SPEF, within 1 ps; and against
#   sign-off's own slack where its run timed this layout
# - read-back: each level's LEF and Liberty linked under its netlist's ports, with the arcs that its
#   paths need, and each netlist linked against the views it uses
# - GDS: the top cell, every cell of the netlists, the slice's GDS unchanged inside the top's, every
#   shape inside the LEF's outline, and no cell holding a shape twice (a standard cell holds the kit's)
# - kept LEF, where HANDOFF_KEPT_LEF names one: the top's LEF equals it, as an ECO keeps the abstract
# The timer sessions run one after another on TOOL_CPUS. views-selftest damages copies of the bundle's
# files and passes only when each check fails on its copy. Include this file after the level
# fragments, tools/tools.mk and flow/handoff.mk.
HANDOFF_CHECKED ?= $(HANDOFF)
HANDOFF_PORTS := $(HANDOFF_WORK)/ports
HANDOFF_READBACK := $(HANDOFF_WORK)/readback
HANDOFF_SELFTEST := $(HANDOFF_WORK)/selftest
HANDOFF_FAILED := $(HANDOFF_WORK)/failed_checks
HANDOFF_CHECK_CORNERS ?= $(HANDOFF_CORNERS)
HANDOFF_TOLERANCE_PS ?= 1.0
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_KEPT_LEF ?=

# LEVEL=RUN where a level's sign-off run has another name, such as riu=riu_1g2 for the 1.2 GHz bin's
HANDOFF_SIGNOFF_RUNS ?=
handoff_signoff_runs = $(foreach run,$(HANDOFF_SIGNOFF_RUNS),--signoff-run $(run))

# What each level's netlist instantiates besides the kit's cells, and what has no layout: the
# sensor is a black box and the kit's memories come as abstracts only
HANDOFF_BLOCKS.riu := riu_slice riu_sensor fakeram7_256x256
HANDOFF_BLOCKS.riu_slice := fakeram_256x128 fakeregfile_128x64
HANDOFF_NO_LAYOUT := riu_sensor fakeram7_256x256 fakeram_256x128 fakeregfile_128x64

# $(call handoff_uses_lef.LEVEL,BUNDLE) and $(call handoff_uses_liberty.LEVEL,BUNDLE,CORNER): the
# views that a level's netlist is linked with; at the top, the bundle's own slice and sensor views
handoff_uses_lef.riu_slice = $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(ASAP7_MACRO_LEFS)
handoff_uses_lef.riu = $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(RIU_SRAM_LEF) $(1)/riu_slice/riu_slice.lef \
  $(1)/riu_sensor/riu_sensor.lef
handoff_uses_liberty.riu_slice = $(call handoff_timer_libs,$(call asap7_libs,$(call kit_corner,$(2)))) \
  $(ASAP7_MACRO_LIBS)
handoff_uses_liberty.riu = $(call handoff_timer_libs,$(call asap7_libs,$(call kit_corner,$(2)))) $(RIU_SRAM_LIB) \
  $(1)/riu_slice/riu_slice_$(2).lib $(1)/riu_sensor/riu_sensor_$(2).lib

HANDOFF_EXPECTED := MANIFEST SHA256SUMS \
  $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(level)/$(level),.gds .lef .v .spef \
    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib $(foreach mode,$(HANDOFF_MODES),_$(mode)_$(corner).sdc)))) \
  $(addprefix riu_sensor/riu_sensor,.lef _ss.lib _tt.lib _ff.lib _model.sv _stim.sv)

# $(call port_budgets,DOCUMENT)
port_budgets = python3 scripts/handoff/port_budgets.py --rtl rtl/riu_slice.sv --module riu_slice \
  --mode func $(HANDOFF_SDC.riu_slice.func) --mode shift $(HANDOFF_SDC.riu_slice.shift) \
  --mode func_1g2 $(HANDOFF_SDC.riu_slice.func_1g2) --doc $(1)

.PHONY: views-check handoff-ports handoff-readback handoff-gds port-budgets port-budgets-selftest views-selftest \
  gds-selftest

# $(call handoff_check,NAME,COMMAND): the command's output is shown and kept; a failure is noted
# and the checks after it still run
define handoff_check
@echo "== $(1)"; set -o pipefail; ( $(2) ) 2>&1 | tee $(HANDOFF_WORK)/$(subst $(space),_,$(1)).log \
  || echo "$(1)" >> $(HANDOFF_FAILED)
endef

views-check:
	@mkdir -p $(HANDOFF_WORK); rm -f $(HANDOFF_FAILED)
	$(MAKE) --no-print-directory handoff-liberty
	$(call handoff_check,bundle,$(call handoff_bundle_check,$(HANDOFF)))
	$(call handoff_check,port budgets,$(call port_budgets,doc/integration.rst) --check)
	$(call handoff_check,port slack,$(MAKE) --no-print-directory handoff-ports)
	$(call handoff_check,read-back,$(MAKE) --no-print-directory handoff-readback)
	$(call handoff_check,gds,$(MAKE) --no-print-directory handoff-gds)
	$(if $(HANDOFF_KEPT_LEF),$(call handoff_check,kept lef,$(call handoff_kept_lef,$(HANDOFF),$(HANDOFF_KEPT_LEF))))
	@if [ -s $(HANDOFF_FAILED) ]; then echo "views check: failed:"; cat $(HANDOFF_FAILED); exit 1; fi
	@echo "views check: every check passed"

# $(call handoff_bundle_check,BUNDLE)
handoff_bundle_check = python3 scripts/handoff/bundle_check.py --bundle $(1) --expect $(HANDOFF_EXPECTED) \
  --logs $(wildcard $(HANDOFF_WORK)/logs/*.log) --signoff $(HANDOFF_SIGNOFF) $(handoff_signoff_runs) --root $(ROOT) \
  --levels $(HANDOFF_LEVELS)

# $(call handoff_kept_lef,BUNDLE,LEF)
handoff_kept_lef = ( if cmp -s $(1)/riu/riu.lef $(2); then \
  echo "kept LEF: PASS, riu/riu.lef equals $(2)"; \
  else echo "kept LEF: FAIL, riu/riu.lef differs from $(2) or one is missing"; \
  diff $(1)/riu/riu.lef $(2) | head -20; exit 1; fi )

port-budgets:
	$(call port_budgets,doc/integration.rst)

# A copy of the notes with one budget changed must fail; it needs no build, so the tests run it
port-budgets-selftest:
	@rm -rf $(HANDOFF_SELFTEST)/port_budgets && mkdir -p $(HANDOFF_SELFTEST)/port_budgets
	sed 's/^     - 450 ps$$/     - 451 ps/' doc/integration.rst > $(HANDOFF_SELFTEST)/port_budgets/integration.rst
	$(call handoff_must_fail,port_budgets,$(call port_budgets,$(HANDOFF_SELFTEST)/port_budgets/integration.rst) --check,\
	  'port budget table: FAIL')
	@test ! -f $(HANDOFF_SELFTEST)/port_budgets/failed

# $(call handoff_session,STEM,SCRIPT,VARIABLES): the exit status and wall time go beside the
# session's table, and a failed session stops nothing, since the judge reports it
handoff_session = rm -f $(1).tsv $(1).tsv.part $(1).status; start=$$(date +%s); \
  $(3) $(OPENROAD_SCRIPT) $(2) > $(1).log 2>&1; echo "$$? $$(( $$(date +%s) - start ))" > $(1).status

# PORT SLACK
# $(call handoff_ports,BUNDLE,DIR,LEVEL,MODE,CORNER,SIDE), SIDE project or written
handoff_ports = echo "port slack: $(3) $(4) $(5) $(6)"; \
  $(call handoff_session,$(2)/$(3)_$(4)_$(5)_$(6),scripts/handoff/port_slack.tcl,\
  PORTS_OUT=$(2)/$(3)_$(4)_$(5)_$(6).tsv PORTS_LEVEL=$(3) PORTS_MODE=$(4) PORTS_CORNER=$(call kit_corner,$(5)) \
  PORTS_SIDE=$(6) PORTS_LEF='$(call handoff_uses_lef.$(3),$(1))' \
  PORTS_LIBERTY='$(call handoff_uses_liberty.$(3),$(1),$(5))' PORTS_NETLIST=$(1)/$(3)/$(3).v \
  PORTS_SPEF=$(1)/$(3)/$(3).spef PORTS_ROOT=$(ROOT) \
  PORTS_SDC='$(if $(filter project,$(6)),$(HANDOFF_SDC.$(3).$(4)),$(1)/$(3)/$(3)_$(4)_$(5).sdc)')

# $(call handoff_port_judge,DIR,LEVELS,MODES,CORNERS)
handoff_port_judge = python3 scripts/handoff/port_slack.py --dir $(1) --levels $(2) --modes $(3) --corners $(4) \
  --tolerance-ps $(HANDOFF_TOLERANCE_PS) --signoff $(HANDOFF_SIGNOFF) $(handoff_signoff_runs) --root $(ROOT) \
  --mode-run func_1g2=_1g2:func \
  --table $(1)/port_slack.tsv

handoff-ports:
	rm -rf $(HANDOFF_PORTS) && mkdir -p $(HANDOFF_PORTS)
	@$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS),\
	  $(foreach side,project written,$(call handoff_ports,$(HANDOFF_CHECKED),$(HANDOFF_PORTS),$(level),$(mode),$(corner),$(side));))))
	$(call handoff_port_judge,$(HANDOFF_PORTS),$(HANDOFF_LEVELS),$(HANDOFF_MODES),$(HANDOFF_CHECK_CORNERS))

# READ-BACK
# $(call handoff_prepare,BUNDLE,DIR,LEVEL): the wrapper and the block pins of the level's netlist
handoff_prepare = python3 scripts/handoff/readback.py prepare --netlist $(1)/$(3)/$(3).v --top $(3) \
  --blocks $(HANDOFF_BLOCKS.$(3)) --out $(2)/$(3)

# $(call handoff_readback,BUNDLE,DIR,LEVEL,KIND,CORNER)
handoff_readback = echo "read-back: $(3) $(4) $(5)"; \
  $(call handoff_session,$(2)/$(3)_$(4)_$(5),scripts/handoff/readback.tcl,\
  READBACK_OUT=$(2)/$(3)_$(4)_$(5).tsv READBACK_KIND=$(4) READBACK_LEVEL=$(3) READBACK_CORNER=$(5) \
  READBACK_BLOCK_PINS=$(2)/$(3)/block_pins.tsv \
  $(if $(filter abstract,$(4)),\
    READBACK_LEF='$(ASAP7_TECH_LEF) $(1)/$(3)/$(3).lef' READBACK_LIBERTY=$(1)/$(3)/$(3)_$(5).lib \
    READBACK_NETLIST=$(2)/$(3)/wrapper.v READBACK_TOP=$(3)_readback,\
    READBACK_LEF='$(call handoff_uses_lef.$(3),$(1))' READBACK_LIBERTY='$(call handoff_uses_liberty.$(3),$(1),$(5))' \
    READBACK_NETLIST=$(1)/$(3)/$(3).v READBACK_TOP=$(3)))

# $(call handoff_readback_all,BUNDLE,DIR,CORNERS)
handoff_readback_all = rm -rf $(2) && mkdir -p $(2) && \
  $(foreach level,$(HANDOFF_LEVELS),$(call handoff_prepare,$(1),$(2),$(level)) && ) \
  { $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(3),$(foreach kind,abstract netlist,\
    $(call handoff_readback,$(1),$(2),$(level),$(kind),$(corner));))) } && \
  python3 scripts/handoff/readback.py judge --dir $(2) --ports $(HANDOFF_PORTS) --levels $(HANDOFF_LEVELS) \
    --corners $(3)

handoff-readback:
	@$(call handoff_readback_all,$(HANDOFF_CHECKED),$(HANDOFF_READBACK),$(HANDOFF_CORNERS))

# GDS
# The kit's GDS of the standard cells of every threshold, which each standard cell must match
HANDOFF_KIT_GDS := $(foreach vt,$(ASAP7_VT),$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds)

# $(call handoff_gds.LEVEL,BUNDLE)
handoff_gds.riu_slice = $(PYTHON_EXE) scripts/handoff/gds_check.py --gds $(1)/riu_slice/riu_slice.gds --top riu_slice \
  --netlist $(1)/riu_slice/riu_slice.v --lef $(1)/riu_slice/riu_slice.lef --no-layout $(HANDOFF_NO_LAYOUT) \
  --kit $(HANDOFF_KIT_GDS)
handoff_gds.riu = $(PYTHON_EXE) scripts/handoff/gds_check.py --gds $(1)/riu/riu.gds --top riu --netlist $(1)/riu/riu.v \
  --lef $(1)/riu/riu.lef --inner riu_slice $(1)/riu_slice/riu_slice.gds --inner-netlist $(1)/riu_slice/riu_slice.v \
  --no-layout $(HANDOFF_NO_LAYOUT) --kit $(HANDOFF_KIT_GDS) --die-def $(HANDOFF_DEF.riu)

handoff-gds:
	@status=0; $(foreach level,$(HANDOFF_LEVELS),$(call handoff_gds.$(level),$(HANDOFF_CHECKED)) || status=1;) exit $$status

# SELF-TEST
# Each case lays damaged copies over a copy of the bundle made of links, runs one check on it, and
# must see the check fail (exit 1) with the expected lines, each an extended regular expression.
# The port slack case reuses the project's side of the last views-check.
# $(call handoff_overlay,CASE): a copy of the bundle made of links
handoff_overlay = rm -rf $(HANDOFF_SELFTEST)/$(1) && mkdir -p $(HANDOFF_SELFTEST)/$(1) && \
  cp -rs $(abspath $(HANDOFF))/. $(HANDOFF_SELFTEST)/$(1)/bundle

# $(call handoff_damage,CASE,FILE,KIND WORDS): FILE, a path in the bundle, replaced by a damaged copy
handoff_damage = rm $(HANDOFF_SELFTEST)/$(1)/bundle/$(2) && \
  $(PYTHON_EXE) scripts/handoff/damage.py $(firstword $(3)) $(HANDOFF)/$(2) $(HANDOFF_SELFTEST)/$(1)/bundle/$(2) \
  $(wordlist 2,100,$(3))

# $(call handoff_must_fail,CASE,COMMAND,EXPECTED LINES), with no comma in the expected lines
define handoff_must_fail
@echo "== self-test $(1)"
@$(2) > $(HANDOFF_SELFTEST)/$(1)/check.log 2>&1; status=$$?; grep -E '^(FAIL|.*: FAIL)' $(HANDOFF_SELFTEST)/$(1)/check.log | head -8; \
missing=""; for line in $(3); do grep -Eq "$$line" $(HANDOFF_SELFTEST)/$(1)/check.log || missing="$$missing '$$line'"; done; \
if [ $$status -eq 1 ] && [ -z "$$missing" ]; then echo "self-test $(1): PASS, the check fails on the damaged copy"; \
else echo "self-test $(1): FAIL, exit $$status, missing:$$missing"; echo "$(1)" > $(HANDOFF_SELFTEST)/$(1)/failed; fi
endef

SELFTEST_BUNDLE = $(HANDOFF_SELFTEST)/$(1)/bundle

views-selftest:
	test -f $(HANDOFF)/MANIFEST || { echo "views-selftest: no bundle, run make views first"; exit 1; }
	test -f $(HANDOFF_PORTS)/riu_slice_func_ss_project.tsv || \
	  { echo "views-selftest: no port slack of the last views check, run make views first"; exit 1; }
	rm -rf $(HANDOFF_SELFTEST) && mkdir -p $(HANDOFF_SELFTEST)
	$(call handoff_overlay,lef_pin) && $(call handoff_damage,lef_pin,riu_slice/riu_slice.lef,lef-pin key_data[5])
	$(call handoff_must_fail,lef_pin,$(call handoff_readback_all,$(call SELFTEST_BUNDLE,lef_pin),$(HANDOFF_SELFTEST)/lef_pin/readback,ss),\
	  'riu_slice abstract SS: LEF pin key_data\[5\] missing' 'riu netlist SS: missing pin u_slice0/key_data\[5\]: riu_slice has none in its LEF')
	$(call handoff_overlay,liberty_arc) && $(call handoff_damage,liberty_arc,riu_slice/riu_slice_ss.lib,liberty-arc key_data[6] setup_rising)
	$(call handoff_must_fail,liberty_arc,$(call handoff_readback_all,$(call SELFTEST_BUNDLE,liberty_arc),$(HANDOFF_SELFTEST)/liberty_arc/readback,ss),\
	  'riu_slice abstract SS: missing arc: key_data\[6\] has a setup path in the netlist but no setup arc')
	$(call handoff_overlay,liberty_pin) && $(call handoff_damage,liberty_pin,riu/riu_ss.lib,liberty-pin edge_valid)
	$(call handoff_must_fail,liberty_pin,$(call handoff_readback_all,$(call SELFTEST_BUNDLE,liberty_pin),$(HANDOFF_SELFTEST)/liberty_pin/readback,ss),\
	  'riu abstract SS: Liberty pin edge_valid missing')
	$(call handoff_overlay,liberty_cell) && $(call handoff_damage,liberty_cell,riu_slice/riu_slice_ff.lib,liberty-cell riu_slice riu_slice_renamed)
	$(call handoff_must_fail,liberty_cell,$(call handoff_readback_all,$(call SELFTEST_BUNDLE,liberty_cell),$(HANDOFF_SELFTEST)/liberty_cell/readback,ff),\
	  'riu_slice abstract FF: no Liberty cell riu_slice' 'riu netlist FF: unlinked instance u_slice0 of riu_slice')
	$(call handoff_overlay,gds_cell) && $(call handoff_damage,gds_cell,riu/riu.gds,gds-delete-cell DFFHQNx1_ASAP7_75t_R)
	$(call handoff_must_fail,gds_cell,$(call handoff_gds.riu,$(call SELFTEST_BUNDLE,gds_cell)),\
	  'cells of the netlist are not in the GDS: DFFHQNx1_ASAP7_75t_R')
	$(call handoff_overlay,gds_top) && $(call handoff_damage,gds_top,riu_slice/riu_slice.gds,gds-rename riu_slice riu_slice_renamed)
	$(call handoff_must_fail,gds_top,$(call handoff_gds.riu_slice,$(call SELFTEST_BUNDLE,gds_top)),\
	  'top cells \[.riu_slice_renamed.\]. expected exactly \[.riu_slice.\]')
	$(call handoff_overlay,gds_inner) && $(call handoff_damage,gds_inner,riu/riu.gds,gds-clear-layer riu_slice 20/0)
	$(call handoff_must_fail,gds_inner,$(call handoff_gds.riu,$(call SELFTEST_BUNDLE,gds_inner)),\
	  'riu_slice differs from riu_slice.gds: cells riu_slice')
	$(call handoff_overlay,sdc_source) && $(call handoff_damage,sdc_source,riu/riu_func_ss.sdc,sdc-line source /opt/signoff/sdc.tcl)
	$(call handoff_must_fail,sdc_source,$(call handoff_bundle_check,$(call SELFTEST_BUNDLE,sdc_source)),\
	  "riu_func_ss.sdc: command 'source' is not plain SDC" 'checksum of riu/riu_func_ss.sdc does not match')
	$(call handoff_overlay,checksum) && $(call handoff_damage,checksum,riu/riu.v,byte)
	$(call handoff_must_fail,checksum,$(call handoff_bundle_check,$(call SELFTEST_BUNDLE,checksum)),\
	  'checksum of riu/riu.v does not match SHA256SUMS')
	$(call handoff_overlay,sdc_delay) && $(call handoff_damage,sdc_delay,riu_slice/riu_slice_func_ss.sdc,sdc-delay key_data[0] 2) && \
	  mkdir -p $(HANDOFF_SELFTEST)/sdc_delay/ports && cp $(HANDOFF_PORTS)/riu_slice_func_ss_project.* $(HANDOFF_SELFTEST)/sdc_delay/ports/ && \
	  $(call handoff_ports,$(call SELFTEST_BUNDLE,sdc_delay),$(HANDOFF_SELFTEST)/sdc_delay/ports,riu_slice,func,ss,written)
	$(call handoff_must_fail,sdc_delay,$(call handoff_port_judge,$(HANDOFF_SELFTEST)/sdc_delay/ports,riu_slice,func,ss),\
	  'riu_slice func SS: key_data\[0\] setup slack .* with the written ones')
	$(call handoff_overlay,kept_lef) && $(call handoff_damage,kept_lef,riu/riu.lef,lef-pin edge_valid)
	$(call handoff_must_fail,kept_lef,$(call handoff_kept_lef,$(call SELFTEST_BUNDLE,kept_lef),$(HANDOFF)/riu/riu.lef),\
	  'kept LEF: FAIL. riu/riu.lef differs from')
	$(MAKE) --no-print-directory port-budgets-selftest
	$(MAKE) --no-print-directory gds-selftest
	@if ls $(HANDOFF_SELFTEST)/*/failed > /dev/null 2>&1; then echo "views self-test: FAIL:"; cat $(HANDOFF_SELFTEST)/*/failed; exit 1; fi
	@echo "views self-test: PASS, every check failed on its damaged copy"

# A shape moved past the slice's outline, a via cell and a standard cell each with one shape twice,
# and the intact slice held to an L-shaped die outline that leaves out its north-east quarter: the GDS
# check must fail on each, and pass on the intact slice GDS. It needs the bundle's slice only.
gds-selftest:
	test -f $(HANDOFF)/riu_slice/riu_slice.gds || { echo "gds-selftest: no bundle, run make views first"; exit 1; }
	rm -rf $(addprefix $(HANDOFF_SELFTEST)/,gds_outline gds_doubled gds_kit_cell gds_notch gds_intact)
	$(call handoff_overlay,gds_outline) && $(call handoff_damage,gds_outline,riu_slice/riu_slice.gds,gds-move-shape riu_slice 20/0)
	$(call handoff_must_fail,gds_outline,$(call handoff_gds.riu_slice,$(call SELFTEST_BUNDLE,gds_outline)),\
	  'shapes past the LEF.s 124.2 x 178.2 um outline: layer 20/0. east side. [0-9.]+ um. 1 shapes. in riu_slice \(1\)')
	$(call handoff_overlay,gds_doubled) && $(call handoff_damage,gds_doubled,riu_slice/riu_slice.gds,gds-double-shape VIA_VIA12 21/0)
	$(call handoff_must_fail,gds_doubled,$(call handoff_gds.riu_slice,$(call SELFTEST_BUNDLE,gds_doubled)),\
	  'cell VIA_VIA12 holds shapes twice. on layers 21/0 \(1\)')
	$(call handoff_overlay,gds_kit_cell) && \
	  $(call handoff_damage,gds_kit_cell,riu_slice/riu_slice.gds,gds-double-shape SDFHx1_ASAP7_75t_R 19/0)
	$(call handoff_must_fail,gds_kit_cell,$(call handoff_gds.riu_slice,$(call SELFTEST_BUNDLE,gds_kit_cell)),\
	  'cell SDFHx1_ASAP7_75t_R differs from the kit.s cell on layers 19/0')
	@mkdir -p $(HANDOFF_SELFTEST)/gds_notch && printf 'UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 124200 0 ) ( 124200 89100 ) ( 62100 89100 ) ( 62100 178200 ) ( 0 178200 ) ;\n' \
	  > $(HANDOFF_SELFTEST)/gds_notch/notch.def
	$(call handoff_must_fail,gds_notch,$(call handoff_gds.riu_slice,$(HANDOFF)) --die-def $(HANDOFF_SELFTEST)/gds_notch/notch.def,\
	  'shapes in the die.s cut-out \(62.1.89.1.124.2.178.2\) um: layer 19/0')
	@mkdir -p $(HANDOFF_SELFTEST)/gds_intact; echo "== self-test gds_intact"; \
	if $(call handoff_gds.riu_slice,$(HANDOFF)) > $(HANDOFF_SELFTEST)/gds_intact/check.log 2>&1; \
	then echo "self-test gds_intact: PASS, the intact slice GDS passes"; \
	else echo "self-test gds_intact: FAIL, the intact slice GDS fails"; echo gds_intact > $(HANDOFF_SELFTEST)/gds_intact/failed; fi
	@for case in gds_outline gds_doubled gds_kit_cell gds_notch gds_intact; do \
	  if [ -f $(HANDOFF_SELFTEST)/$$case/failed ]; then echo "GDS self-test: FAIL"; exit 1; fi; done
	@echo "GDS self-test: PASS"
