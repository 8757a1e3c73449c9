# Read-back of the hand-off views

# one view in a fresh session: $(call run_read_views,VIEW_DIR,KIND,CORNER_OR_MODE,LOG)
run_read_views = VIEW_DIR=$(1) VIEW_READ=$(2) VIEW_CASE=$(3) \
	$(LAYPNR) -threads $(THREADS) -no_splash -exit scripts/read_views.tcl 2>&1 | tee $(4)
