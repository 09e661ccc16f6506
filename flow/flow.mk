FLOW_STAGE = $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/scripts/stage.sh

.PHONY: lane-synth lane-floorplan lane-place lane-abstract lane-images
.PHONY: top-synth top-floorplan top-place top-images

# each stage checks the hash of its inputs and reruns only when it changed
lane-synth:
	$(FLOW_STAGE) xtc_lane synth

lane-floorplan: lane-synth
	$(FLOW_STAGE) xtc_lane floorplan

lane-place: lane-floorplan
	$(FLOW_STAGE) xtc_lane place

lane-abstract: lane-place
	$(FLOW_STAGE) xtc_lane abstract

lane-images: lane-place
	$(FLOW_STAGE) xtc_lane images

top-synth: lane-abstract
	$(FLOW_STAGE) xtc_top synth

top-floorplan: top-synth
	$(FLOW_STAGE) xtc_top floorplan

top-place: top-floorplan
	$(FLOW_STAGE) xtc_top place

top-images: top-place
	$(FLOW_STAGE) xtc_top images
