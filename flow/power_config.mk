include $(CURDIR)/flow/config.mk

# repair: after the tree's own repair, cells on paths with slack are sized down
export CTS_POST_BASE_TCL = $(CURDIR)/flow/cts_post.tcl
export POST_CTS_TCL = $(CURDIR)/flow/power_cts_post.tcl
export POWER_RECOVER_PERCENT ?= 100
