# SYNTHESIS
# $(call synthesize,SCRIPT,RUN_RECORD,LOG)
synthesize = gatesyn --run-record $(2) $(1) 2>&1 | tee $(3)

# PLACE AND ROUTE
# $(call place_and_route,SCRIPT,LOG)
place_and_route = laypnr -threads $(THREADS) -no_splash -log $(2) -exit $(1)

# SIMULATION AND EQUIVALENCE
SIMULATOR = poppy
EQUIVALENCE = eqcheck
