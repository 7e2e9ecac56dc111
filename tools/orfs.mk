# ============================================================================
# orfs.mk : laypnr as the OpenROAD of the ORFS stock flow
# ============================================================================

ifndef TOOLS_ORFS_MK
TOOLS_ORFS_MK  := 1
TOOLS_ORFS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# ORFS runs laypnr wherever it would run openroad, and takes gatesyn's
# netlist as it stands, so the stock flow's Yosys is never started. The
# clock tree options that laypnr alone has come from the tree hook, which the
# flow's pre-tree hook adds to CTS_ARGS, and its repair and routing options
# from the router hook, which the post-tree, global-route and ECO steps read. The settings go
# on the command line of the ORFS make, which hands them on to every stage.
ROUTER_HOOK  = $(TOOLS_ORFS_DIR)/hooks/router_options.tcl
ORFS_TOOLS = OPENROAD_EXE=$(shell command -v laypnr) CTS_HOOK=$(TOOLS_ORFS_DIR)/hooks/cts_tree.tcl ROUTER_HOOK=$(ROUTER_HOOK)

# The revision step routes its nets first with laypnr's own options, kept
# apart from the router hook, whose content keys the layout stages.
FIRST_NETS_HOOK = $(TOOLS_ORFS_DIR)/hooks/first_nets.tcl

endif
