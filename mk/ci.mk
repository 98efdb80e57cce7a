.PHONY: ci

ci:
	$(MAKE) synth
	$(MAKE) floorplan
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-fail
	$(MAKE) early
	$(MAKE) equiv
	$(MAKE) picture
