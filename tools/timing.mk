# The layout tool as the timer of scripts/timing, one session a call

TIMING_THREADS ?= 2
TIMING_TIMEOUT ?= 1800

# $(call timing_session,SCRIPT,LOG): the script reads its settings from TIMING_* in the environment
# A session that runs past the time-out is killed and leaves no report.
timing_session = timeout $(TIMING_TIMEOUT) $(LAYPNR) -exit -no_init -no_splash -threads $(TIMING_THREADS) $1 > $2 2>&1
