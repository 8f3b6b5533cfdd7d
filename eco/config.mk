# Settings of the status clear ECO of release 1.3

STATUS_DIR := build/status_clear
STATUS_SRC := $(STATUS_DIR)/src
STATUS_SYNTH := $(STATUS_DIR)/synth/$(DESIGN).v
STATUS_FLOW := $(FLOW_DIR)/status_clear
STATUS_ODB := $(STATUS_FLOW)/$(DESIGN).odb
STATUS_GDS := $(STATUS_FLOW)/$(DESIGN).gds

# Largest load of a clock net, the kit's Liberty fanout limit
STATUS_CLOCK_FANOUT := 8
# Hold margin in ns at the fast corner for the new endpoints, and the cell that delays a short path
STATUS_HOLD_MARGIN := 0.08
STATUS_HOLD_CELL := sg13g2_dlygate4sd3_1
# Rows searched above and below a new cell's goal for a run of fill wide enough to take it
STATUS_PLACE_ROWS := 20
# Rounds of routing: the first places and routes the change, later ones mend hold on the routed result
STATUS_ROUNDS := 3
STATUS_THREADS := 8
