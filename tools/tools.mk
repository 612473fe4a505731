# SYNTHESIS
# $(call synthesize,SCRIPT,RUN_RECORD,LOG)
synthesize = gatesyn --run-record $(2) $(1) 2>&1 | tee $(3)

# PLACE AND ROUTE
# $(call place_and_route,SCRIPT,LOG)
place_and_route = laypnr -threads $(THREADS) -no_splash -log $(2) -exit $(1)

# SIMULATION AND EQUIVALENCE
SIMULATOR = poppy
EQUIVALENCE = eqcheck

# HOOKS
# Stage scripts source these for steps that only this router has.
TOOL_HOOKS := tools/hooks
HOOK_FILES := $(wildcard $(TOOL_HOOKS)/*.tcl)
export TOOL_HOOKS
