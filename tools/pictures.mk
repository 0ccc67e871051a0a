# Picture of the global-routing congestion map, beside the layout picture of tools/layout.mk
#
# laypnr writes the globally routed database CONGESTION_ODB as DEF, with the gcell capacity and usage that its
# global route stored (flow/congestion_grid.tcl), and openroad draws them as its heat map "Routing Congestion"
# (flow/congestion_picture.tcl), which flow/congestion_png.py then stores with a palette of 256 colours. The
# worst gcells and the overflow, beside the flow's own figures in the log CONGESTION_LOG, are printed. The flow
# runs first only for its own database; give CONGESTION_ODB to draw that of another checkout.
CONGESTION_ODB ?= $(PNR_RESULTS)/5_1_grt.odb
CONGESTION_PICTURE ?= doc/congestion.png
CONGESTION_LOG ?= $(subst /results/,/logs/,$(basename $(CONGESTION_ODB))).log
CONGESTION_LAYOUT ?= $(if $(filter $(PNR_RESULTS)/5_1_grt.odb,$(CONGESTION_ODB)),route)
CONGESTION_DIR := build/pictures
CONGESTION_LAYERS := $(shell sed -n 's/^export MIN_ROUTING_LAYER *= *//p' flow/config.mk)-$(shell \
  sed -n 's/^export MAX_ROUTING_LAYER *= *//p' flow/config.mk)

# Each bad input must be rejected with its own FAIL line: a database that isn't there, and one from before
# global routing, whose heat map is empty. Each case is name:database:FAIL line, with dots for spaces.
CONGESTION_CASES := missing_database:$(CONGESTION_DIR)/no_such.odb:FAIL.no.database \
  no_global_route:$(dir $(CONGESTION_ODB))4_cts.odb:FAIL.the.heat.map.of.*.is.empty

# $(1) database, $(2) picture, $(3) log, $(4) stem of the files in CONGESTION_DIR
define congestion-picture-run
	@mkdir -p $(CONGESTION_DIR)
	@test -x "$(LAYPNR)" || { echo "FAIL laypnr is not on PATH"; exit 1; }
	@test -f $(1) || { echo "FAIL no database at $(1)"; exit 1; }
	@CONGESTION_ODB=$(abspath $(1)) CONGESTION_DEF=$(abspath $(CONGESTION_DIR)/$(4).def) \
	  CONGESTION_GRID=$(abspath $(CONGESTION_DIR)/$(4)_grid.txt) CONGESTION_LAYERS=$(CONGESTION_LAYERS) \
	  $(LAYPNR) -no_init -no_splash -exit flow/congestion_grid.tcl > $(CONGESTION_DIR)/$(4)_grid.log 2>&1; \
	  status=$$?; grep -E "^(FAIL|INFO) " $(CONGESTION_DIR)/$(4)_grid.log; \
	  if [ $$status -ne 0 ]; then \
	    grep -q "^FAIL " $(CONGESTION_DIR)/$(4)_grid.log || { tail -n 5 $(CONGESTION_DIR)/$(4)_grid.log; \
	      echo "FAIL laypnr could not read $(1)"; }; \
	    exit 1; \
	  fi
	@QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 CONGESTION_ODB=$(abspath $(1)) \
	  CONGESTION_DEF=$(abspath $(CONGESTION_DIR)/$(4).def) CONGESTION_GRID=$(abspath $(CONGESTION_DIR)/$(4)_grid.txt) \
	  CONGESTION_LOG=$(abspath $(3)) CONGESTION_CSV=$(abspath $(CONGESTION_DIR)/$(4)_heatmap.csv) \
	  CONGESTION_RAW=$(abspath $(CONGESTION_DIR)/$(4)_raw.png) \
	  $(OPENROAD) -no_init -exit flow/congestion_picture.tcl > $(CONGESTION_DIR)/$(4).log 2>&1; \
	  status=$$?; grep -E "^(FAIL|CONGESTION) |^  " $(CONGESTION_DIR)/$(4).log; \
	  if [ $$status -ne 0 ] || grep -q "^FAIL " $(CONGESTION_DIR)/$(4).log; then \
	    grep -q "^FAIL " $(CONGESTION_DIR)/$(4).log || { tail -n 20 $(CONGESTION_DIR)/$(4).log; \
	      echo "FAIL openroad stopped without drawing the picture"; }; \
	    exit 1; \
	  fi
	@python3 flow/congestion_png.py $(CONGESTION_DIR)/$(4)_raw.png $(CONGESTION_DIR)/$(4).png \
	  $$(cat $(CONGESTION_DIR)/$(4)_raw.png.die)
	@mkdir -p $(dir $(2))
	@mv $(CONGESTION_DIR)/$(4).png $(2)
endef

.PHONY: congestion-picture congestion-picture-cases

congestion-picture: $(CONGESTION_LAYOUT)
	$(call congestion-picture-run,$(CONGESTION_ODB),$(CONGESTION_PICTURE),$(CONGESTION_LOG),$(basename $(notdir $(CONGESTION_PICTURE))))

congestion-picture-cases: $(CONGESTION_LAYOUT)
	@mkdir -p $(CONGESTION_DIR)
	@for case in $(CONGESTION_CASES); do \
	  name=$${case%%:*}; rest=$${case#*:}; odb=$${rest%%:*}; expected=$${rest#*:}; \
	  out=$(CONGESTION_DIR)/case_$$name.out; rm -f $(CONGESTION_DIR)/case_$$name.png; \
	  if $(MAKE) --no-print-directory congestion-picture CONGESTION_ODB=$$odb \
	      CONGESTION_PICTURE=$(CONGESTION_DIR)/case_$$name.png > $$out 2>&1; then \
	    echo "$$name ($$odb): drawn, but must fail"; exit 1; \
	  fi; \
	  if ! grep -q "^$$expected" $$out; then \
	    echo "$$name ($$odb): failed, but not with $$expected"; tail -n 20 $$out; exit 1; \
	  fi; \
	  if [ -f $(CONGESTION_DIR)/case_$$name.png ]; then \
	    echo "$$name ($$odb): failed, but left a picture"; exit 1; \
	  fi; \
	  echo "$$name ($$odb): rejected as it must be"; grep "^FAIL " $$out; \
	done
