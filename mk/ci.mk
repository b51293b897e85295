# Floorplan and scan targets of the placed slice, and the same check on a damaged copy
CHECK_FLOORPLAN := openroad -python -no_splash -exit scripts/check_floorplan.py

.PHONY: ci-floorplan-check

ci-floorplan-check: build/csb_slice/3_place/3_place.odb
	$(CHECK_FLOORPLAN) build/csb_slice/3_place/3_place.odb --level csb_slice \
	  --utilization 52 --floorplan build/csb_slice/2_floorplan/2_floorplan.odb
	mkdir -p build/ci
	openroad -python -no_splash -exit tests/cases/bad_floorplan.py build/csb_slice/3_place/3_place.odb build/ci/bad_floorplan.odb
	! $(CHECK_FLOORPLAN) build/ci/bad_floorplan.odb --level csb_slice > build/ci/bad_floorplan.log 2>&1
	grep -q "orientation R180" build/ci/bad_floorplan.log
	grep -q "pin m0_valid on side" build/ci/bad_floorplan.log
	grep -q "in no chain\|does not end" build/ci/bad_floorplan.log
	@echo "check_floorplan.py rejected the damaged copy"

# The top through global placement and scan stitching, for its early constraint check
.PHONY: ci-top-place
ci-top-place: build/emuwren_csb/3_place/3_2_scan.odb

# The placed top, then the channel and pin order check against the committed order file
.PHONY: ci-top-floorplan-check
ci-top-floorplan-check: build/emuwren_csb/3_place/3_place.odb
	$(MAKE) check-top-floorplan
