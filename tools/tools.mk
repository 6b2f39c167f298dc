# TOOLS
SYNTH_EXE := /usr/local/bin/gatesyn
PNR_EXE := /usr/local/bin/laypnr
SIM_EXE := /usr/local/bin/poppy
EQUIV_EXE := /usr/local/bin/eqcheck

# The layout flow drives the router through OpenROAD's command line.
export OPENROAD_EXE := $(PNR_EXE)

# Under --no-guess the router stops at anything it would drop or guess, such as a constraint that
# matches nothing.
PNR_STRICT_ARGS := --no-guess
PNR_STRICT_HOOK := $(CURDIR)/tools/strict.tcl

# SYNTHESIS
# Slow corner of every threshold voltage in use, RVT first (flops and ties), macros last since the first
# library sets the units.
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VT ?= RVT LVT
export SYNTH_LIBS = $(foreach vt,$(SYNTH_VT),$(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
export SYNTH_MACRO_LIBS = $(ASAP7_LIB)/fakeram7_256x32.lib $(ASAP7_LIB)/fakeregfile_64x64.lib
export SYNTH_EFFORT ?= high

# $(call synthesize,top,sources,sdc,out folder,threads)
synthesize = SYNTH_TOP=$(1) SYNTH_SOURCES="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(4) SYNTH_THREADS=$(5) \
    $(SYNTH_EXE) tools/synth.tcl > $(4)/synth.log 2>&1 || { tail -20 $(4)/synth.log; exit 1; }

# EQUIVALENCE
# The reference is the RTL as written, less the scan outputs, which the netlist copy lacks too. Scan is
# compared in functional mode with scan_en held at 0. Several clocks need control_rule off, so glitches
# and crossings are left to sign-off. The stages of synthesis guide the search; without them the check
# ran 17 minutes and ended with no answer. The checker refuses links and inputs in its own folder, so it
# runs in the real folder with its inputs one level down.
# $(call equivalence,top,sources,folder,clocks,threads,stages): the netlist is folder/in/net.v
define equivalence
cp -r $(6) $(3)/in/stages
$(SYNTH_EXE) ref --top $(1) $(foreach lib,$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS),--lib $(lib)) \
    --remove-port scan_out --findings $(3)/in/ref.found -o $(3)/in/ref.v $(2) > $(3)/ref.log 2>&1 \
    || { tail -20 $(3)/ref.log; exit 1; }
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(1)'"; \
  echo "verilog_design2_top: '$(1)'"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS)))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "control_rule: off"; \
  echo "clock: [$(subst $(space),$(comma) ,$(strip $(4)))]"; \
  echo "constants: {scan_en: 0}"; \
  echo "hints: ['in/stages']"; \
  echo "threads: $(5)"; \
  echo "budget_wall_s: 1800"; \
  echo "report_json: report.json"; \
  echo "log_file: equiv.log"; } > $(3)/job.yaml
cd "$$(realpath $(3))" && $(EQUIV_EXE) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status
endef
comma := ,
empty :=
space := $(empty) $(empty)

# SIMULATION
# Four-state from X, with cell timing paths and timing checks off, for the scan shift and four-state checks
# and the bench runs. Each call compiles and runs at once, and exits 1 on $error or a failed assertion.
# $(call simulate,file list,top,log,threads,plusargs)
simulate = $(SIM_EXE) sim -f $(1) --top $(2) --seed 1 -nospecify --timescale 1ns/1ps \
    --threads $(4) --build-threads $(4) $(5) > $(3) 2>&1

# VERSIONS
tool_versions = $(SYNTH_EXE) --version; $(PNR_EXE) --version; $(SIM_EXE) --version; $(EQUIV_EXE) --version
