include $(CURDIR)/flow/config.mk

# repair: downsizing on paths with slack after global route
export RECOVER_POWER ?= 100

# clock tree: leaves aim at a slower edge, so that each drives more registers and the tree needs fewer buffers
# release 1.3's leaves aimed at 162.8 ps at ss and drove 12 to 17 pins, and gave 122.6 ps at tt against the
# limit of 150; a ratio of 0.68 aims at 184.5 ps
export CTS_ARGS ?= -sink_clustering_size 64 -load_ratio 0.68
