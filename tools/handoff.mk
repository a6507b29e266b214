# Tool commands behind the hand-off views, their readback and the sign-off runs

HANDOFF_THREADS ?= 4
HANDOFF_TIMEOUT ?= 1800

# $(call handoff_session,SCRIPT,LOG): one laypnr session, with its settings
# in HANDOFF_* of the environment. A session past the time-out is killed.
# The readback fails on every warning but LPN-0068, which only says that a
# design linked without LEF can be timed and not laid out.
# STA-9716 warns of a model's output pins without a timing group, but names
# only one of them (not always the first in the file) and counts the rest.
# The readback lists those pins from the model itself and judges the list,
# so for the hand-off models it takes this warning as read.
handoff_session = HANDOFF_HARMLESS=LPN-0068 HANDOFF_UNTIMED=STA-9716 timeout $(HANDOFF_TIMEOUT) $(LAYPNR) -exit -no_init -no_splash \
  -threads $(HANDOFF_THREADS) $1 > $2 2>&1

# $(call handoff_views,FOLDER,SETTINGS): the LEF and one Liberty view per
# corner of the database and SDC in build/FOLDER/results, by the layout
# flow's own partition-views target, each corner in a laypnr session of its
# own. The hand-off keeps one view for each mode, so the level's own view
# settings for the top's layout are left out.
handoff_views = $(call layout_flow,$1,NUM_CORES=$(HANDOFF_THREADS) ABSTRACT_SOURCE=6_final VIEWS_TCL= $2 do-partition-views)

# $(call handoff_gds_session,SCRIPT ARGUMENTS,LOG): KLayout's Python module
handoff_gds_session = timeout $(HANDOFF_TIMEOUT) python3 $1 > $2 2>&1

# $(call signoff_run,LEVEL,FOLDER,LOG): a whole sign-off run of a level on
# four jobs, its report in FOLDER. It records its main figures in
# runs/signoff.csv, which is then committed with the run's record.
SIGNOFF_JOBS = 4
signoff_run = $(SIGNOFF) run signoff/$1.toml -j $(SIGNOFF_JOBS) --record --out $2 > $3 2>&1
