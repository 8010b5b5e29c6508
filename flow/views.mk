# hand-off views of a routed run; views-only writes them from the results folder as it stands,
# without running or checking any flow stage
VIEWS = $(WORK_HOME)/views/$(FLOW_VARIANT)
VIEW_ODB = $(RESULTS)/6_final.odb
VIEW_SPEF = $(VIEWS)/porpoise_fec.spef
VIEW_RUN = $(LAYOUT) LOG_DIR=$(abspath $(VIEWS))/logs run

# corner names of the kit for the flow's corners
VIEW_CORNERS = SS FF
VIEW_CORNER_SS = slow
VIEW_CORNER_FF = fast

# each mode reads the files that sign-off reads for it
VIEW_MODES = func shift
VIEW_SDC_func = constraints/porpoise_fec.sdc
VIEW_SDC_shift = constraints/porpoise_fec.sdc constraints/shift.sdc

VIEW_FILES = $(addprefix $(VIEWS)/, porpoise_fec.gds porpoise_fec.v scan_chains.csv porpoise_fec.spef \
  porpoise_fec.lef $(VIEW_MODES:%=porpoise_fec_%.sdc) $(VIEW_CORNERS:%=porpoise_fec_%.lib) pinmap.csv pinmap.rst \
  slices/slices.csv slices/slices.py slices/slices.tcl)
VIEW_CHECKS = $(addprefix $(VIEWS)/, porpoise_fec.lef.check $(VIEW_CORNERS:%=porpoise_fec_%.lib.check) \
  $(VIEW_MODES:%=porpoise_fec_%.sdc.check))

.PHONY: views views-only pinmap_table
views: finish
	$(MAKE) --no-print-directory views-only

views-only: $(VIEW_FILES) $(VIEW_CHECKS)
	@echo "views: $(VIEWS)"

.DELETE_ON_ERROR:

$(VIEWS)/porpoise_fec.gds: $(RESULTS)/6_final.gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/porpoise_fec.v: $(RESULTS)/6_final.v
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/scan_chains.csv: $(RESULTS)/scan_chains.csv
	mkdir -p $(VIEWS)
	cp $< $@

# the slice placement scripts of the checkout, with the table of positions of the run
$(VIEWS)/slices/slices.csv: $(RESULTS)/slices.csv
	mkdir -p $(VIEWS)/slices
	cp $< $@

$(VIEWS)/slices/%: flow/floorplan/%
	mkdir -p $(VIEWS)/slices
	cp $< $@

$(VIEWS)/porpoise_fec.spef: $(VIEW_ODB) flow/views/extract.tcl
	mkdir -p $(VIEWS)
	$(VIEW_RUN) RUN_SCRIPT=flow/views/extract.tcl RUN_LOG_NAME_STEM=extract VIEW_ODB=$(VIEW_ODB) VIEW_OUT=$@

$(VIEWS)/porpoise_fec.lef: $(VIEW_ODB) flow/views/abstract.tcl
	mkdir -p $(VIEWS)
	$(VIEW_RUN) RUN_SCRIPT=flow/views/abstract.tcl RUN_LOG_NAME_STEM=abstract VIEW_ODB=$(VIEW_ODB) VIEW_OUT=$@

$(VIEWS)/porpoise_fec_%.sdc: $(VIEW_ODB) $(VIEW_SPEF) flow/views/sdc.tcl $(VIEW_SDC_shift)
	$(VIEW_RUN) RUN_SCRIPT=flow/views/sdc.tcl RUN_LOG_NAME_STEM=sdc_$* VIEW_ODB=$(VIEW_ODB) \
	  VIEW_SPEF=$(VIEW_SPEF) VIEW_MODE=$* VIEW_SDC_FILES='$(VIEW_SDC_$*)' VIEW_OUT=$@

$(VIEWS)/porpoise_fec_%.sdc.check: $(VIEWS)/porpoise_fec_%.sdc flow/views/sdc_check.tcl
	$(VIEW_RUN) RUN_SCRIPT=flow/views/sdc_check.tcl RUN_LOG_NAME_STEM=sdc_check_$* VIEW_ODB=$(VIEW_ODB) \
	  VIEW_SDC=$< VIEW_OUT=$@

# the model's session also writes the block's own figures at its ports, for the check below
$(VIEWS)/porpoise_fec_%.lib: $(VIEW_ODB) $(VIEW_SPEF) $(VIEWS)/porpoise_fec_func.sdc flow/views/model.tcl
	$(VIEW_RUN) RUN_SCRIPT=flow/views/model.tcl RUN_LOG_NAME_STEM=model_$* VIEW_ODB=$(VIEW_ODB) \
	  VIEW_SPEF=$(VIEW_SPEF) VIEW_SDC=$(VIEWS)/porpoise_fec_func.sdc VIEW_CORNER=$(VIEW_CORNER_$*) \
	  VIEW_KIT_CORNER=$* VIEW_RUN_NAME=$(FLOW_VARIANT) \
	  VIEW_OUT=$@ VIEW_PORTS=$(VIEWS)/porpoise_fec_$*.ports.csv

$(VIEWS)/porpoise_fec_%.lib.check: $(VIEWS)/porpoise_fec_%.lib tests/views/model_check.py
	python3 tests/views/model_check.py $< $(VIEWS)/porpoise_fec_$*.ports.csv $(VIEWS)/porpoise_fec_func.sdc > $@.part; \
	  status=$$?; cat $@.part; exit $$status
	mv $@.part $@

$(VIEWS)/pinmap.csv $(VIEWS)/pinmap.rst &: $(VIEW_ODB) $(VIEW_MODES:%=$(VIEWS)/porpoise_fec_%.sdc) flow/views/pinmap.py
	$(OPENROAD_PYTHON) flow/views/pinmap.py $(VIEW_ODB) $(FLOW_VARIANT) $(VIEWS)/porpoise_fec_func.sdc \
	  $(VIEWS)/porpoise_fec_shift.sdc $(VIEWS)/pinmap.csv $(VIEWS)/pinmap.rst

$(VIEWS)/porpoise_fec.lef.check: $(VIEWS)/porpoise_fec.lef $(VIEW_ODB) tests/views/abstract_check.py
	$(OPENROAD_PYTHON) tests/views/abstract_check.py $(VIEW_ODB) $< > $@.part; \
	  status=$$?; cat $@.part; exit $$status
	mv $@.part $@

# the pin map table of the documents
pinmap_table: $(VIEWS)/pinmap.rst
	cp $< doc/pinmap.rst
