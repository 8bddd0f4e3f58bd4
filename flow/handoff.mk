# Hand-off views

HANDOFF_OUT ?= build/handoff
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_PARTITION_BUILD ?= build/zfe_partition
HANDOFF_TOP_BUILD ?= build/zfe
HANDOFF_LEVELS ?= zfe_partition zfe
HANDOFF_THREADS ?= $(THREADS)
# Runs are named by hand in the table of runs, so name them here too
HANDOFF_RUN ?= unnamed
HANDOFF_PARTITION_RUN ?= $(HANDOFF_RUN)
HANDOFF_TOP_RUN ?= $(HANDOFF_RUN)

# Gather and write the views of every level from its final database. This
# target reads the databases as they are and never rebuilds them.
handoff:
	env HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF) HANDOFF_LEVELS="$(HANDOFF_LEVELS)" \
		HANDOFF_PARTITION_BUILD=$(HANDOFF_PARTITION_BUILD) HANDOFF_TOP_BUILD=$(HANDOFF_TOP_BUILD) \
		HANDOFF_PARTITION_RUN=$(HANDOFF_PARTITION_RUN) HANDOFF_TOP_RUN=$(HANDOFF_TOP_RUN) \
		HANDOFF_THREADS=$(HANDOFF_THREADS) OPENROAD=$(OPENROAD) bash scripts/handoff.sh
