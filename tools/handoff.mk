# ============================================================================
# handoff.mk
# Router threads and messages for the hand-off views
# ============================================================================

# A fabric session holds several GB, so the hand-off runs on 4 threads.
HANDOFF_THREADS := 4

handoff test-handoff build/handoff/%: PNR_THREADS := $(HANDOFF_THREADS)
handoff test-handoff build/handoff/%: PNR_FLAGS := -exit -no_init -no_splash -threads $(HANDOFF_THREADS)

# Warnings and errors in a session log, for grep -E
PNR_MESSAGE := ^\[(WARNING|ERROR)
