# Seal ring, fill and density check on the flow's GDS, included from the top Makefile

PYTHON_EXE   ?= python3
GDS_THREADS  ?= 4
GDS_WORK     := $(FLOW_WORK)/gds
GDS_FINISHED := $(FLOW_RESULTS)/6_final_filled.gds
GDS_RESERVED := $(shell sed -n 's/^export RESERVED_SQUARE *= *//p' flow/config.mk)
GDS_FINISH    = $(PYTHON_EXE) scripts/gds_finish.py --gds $(FLOW_RESULTS)/6_final.gds \
                --def $(FLOW_RESULTS)/6_final.def --work $(GDS_WORK) --jobs $(GDS_THREADS)
DENSITY_DECK  = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

.PHONY: gds gds-check gds-bad gds-density

gds: $(GDS_FINISHED)

# The flow's finishing step writes both
$(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.def:
	$(ORFS_MAKE) finish

$(GDS_FINISHED): $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.def scripts/gds_finish.py flow/config.mk
	$(GDS_FINISH) --reserved $(GDS_RESERVED) --out $@
	$(GDS_FINISH) --reserved $(GDS_RESERVED) --out $@ --check || { rm -f $@; exit 1; }

gds-check: $(GDS_FINISHED)
	$(GDS_FINISH) --reserved $(GDS_RESERVED) --out $< --check

# The script must refuse a reserved square that the database does not have.
gds-bad: $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.def
	@if $(GDS_FINISH) --reserved 250 --out $(GDS_WORK)/bad.gds; then \
	  echo "gds_finish accepted a wrong reserved square"; exit 1; \
	else \
	  echo "gds_finish refused a wrong reserved square, as it must"; \
	fi

# The kit's density rules alone, with its figures printed. A violation makes
# run_drc.py exit 1, which fails the target after the figures.
gds-density: $(GDS_FINISHED)
	rm -rf $(GDS_WORK)/density
	mkdir -p $(GDS_WORK)/density
	$(PYTHON_EXE) $(DENSITY_DECK) --path=$< --topcell=rdm_chip --density_only \
	  --density_thr=$(GDS_THREADS) --mp=1 --run_dir=$(GDS_WORK)/density \
	  > $(GDS_WORK)/density/run_drc.log 2>&1; status=$$?; \
	grep -h 'Density % =' $(GDS_WORK)/density/*_density.log | sed 's/.*K) : //'; \
	grep -h -o 'Violated rules.*\|DRC Check Passed.*' $(GDS_WORK)/density/run_drc.log; \
	exit $$status
