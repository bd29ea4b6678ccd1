# ============================================================================
# threads.mk
# Router thread counts of the top layouts
# ============================================================================

# A layout repeats exactly only at the thread count that made it, so the
# tops keep the counts of their signed-off layouts. The settings are
# private, so that a slice built on the way keeps the default count.
TOP_THREADS     := 4
COMPACT_THREADS := 6
TOP_DIRS        := build/lcf_fabric build/lcf_fabric_rev2 build/lcf_fabric_1ghz \
                   build/lcf_fabric_1ghz_spare build/lcf_fabric_1ghz_rev3

# The flags are written again for each, since PNR_FLAGS is expanded where
# it is set.
$(addsuffix /%,$(TOP_DIRS)): private PNR_THREADS := $(TOP_THREADS)
$(addsuffix /%,$(TOP_DIRS)): private PNR_FLAGS := -exit -no_init -no_splash -threads $(TOP_THREADS)
build/lcf_fabric_compact/%: private PNR_THREADS := $(COMPACT_THREADS)
build/lcf_fabric_compact/%: private PNR_FLAGS := -exit -no_init -no_splash -threads $(COMPACT_THREADS)
