FLOW_STAGE = $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/scripts/stage.sh

# The top is built on the lane's views from its routed database. CI builds the
# top's netlist on the placed lane's abstract instead (LANE_VIEWS_FROM=abstract).
export LANE_VIEWS_FROM ?= views

LANE_STAGES = synth floorplan place cts grt route eco final views abstract images images-routed
TOP_STAGES  = synth floorplan place cts grt route eco final images images-routed congestion

.PHONY: $(addprefix lane-,$(LANE_STAGES)) $(addprefix top-,$(TOP_STAGES))

# each stage checks the hash of its inputs and reruns only when it changed
lane-synth:
	$(FLOW_STAGE) xtc_lane synth

lane-floorplan: lane-synth
	$(FLOW_STAGE) xtc_lane floorplan

lane-place: lane-floorplan
	$(FLOW_STAGE) xtc_lane place

lane-cts: lane-place
	$(FLOW_STAGE) xtc_lane cts

lane-grt: lane-cts
	$(FLOW_STAGE) xtc_lane grt

lane-route: lane-grt
	$(FLOW_STAGE) xtc_lane route

lane-eco: lane-route
	$(FLOW_STAGE) xtc_lane eco

lane-final: lane-eco
	$(FLOW_STAGE) xtc_lane final

lane-views: lane-final
	$(FLOW_STAGE) xtc_lane views

lane-abstract: lane-place
	$(FLOW_STAGE) xtc_lane abstract

lane-images: lane-place
	$(FLOW_STAGE) xtc_lane images

lane-images-routed: lane-final
	$(FLOW_STAGE) xtc_lane images_routed

top-synth: lane-$(LANE_VIEWS_FROM)
	$(FLOW_STAGE) xtc_top synth

top-floorplan: top-synth
	$(FLOW_STAGE) xtc_top floorplan

top-place: top-floorplan
	$(FLOW_STAGE) xtc_top place

top-cts: top-place
	$(FLOW_STAGE) xtc_top cts

top-grt: top-cts
	$(FLOW_STAGE) xtc_top grt

top-route: top-grt
	$(FLOW_STAGE) xtc_top route

top-eco: top-route
	$(FLOW_STAGE) xtc_top eco

top-final: top-eco
	$(FLOW_STAGE) xtc_top final

top-images: top-place
	$(FLOW_STAGE) xtc_top images

top-images-routed: top-final
	$(FLOW_STAGE) xtc_top images_routed

top-congestion: top-grt
	$(FLOW_STAGE) xtc_top congestion
