# simulation: $(run_sim) FILE_LIST TOP LOG
run_sim = tools/simulate.sh $(THREADS)
