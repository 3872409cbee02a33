# ============================================================================
# views.mk                        Rules that regenerate the macro views
# ============================================================================

PYTHON ?= python3

SRAM_VIEWS := \
  views/sram_1r1w_128x64.lef \
  views/sram_1r1w_128x64_ss.lib \
  views/sram_1r1w_128x64_tt.lib \
  views/sram_1r1w_128x64_ff.lib \
  views/sram_1r1w_128x64.v

PLL_VIEWS := \
  views/cluster_pll.lef \
  views/cluster_pll_ss.lib \
  views/cluster_pll_tt.lib \
  views/cluster_pll_ff.lib \
  views/cluster_pll.v \
  views/cluster_pll_ctrl.sv \
  views/cluster_pll.cdl

# ============================================================================
# Targets
# ============================================================================

.PHONY: views
views:
	$(PYTHON) views/gen_sram_views.py views
	$(PYTHON) views/gen_pll_views.py views

$(SRAM_VIEWS) &: views/gen_sram_views.py
	$(PYTHON) views/gen_sram_views.py views

$(PLL_VIEWS) &: views/gen_pll_views.py
	$(PYTHON) views/gen_pll_views.py views

# ============================================================================
# Rebuilt copies
# ============================================================================

# Sign-off's rebuilt check compares the committed views with these copies,
# written by the same generators into the build folder.
VIEWS_REBUILT := build/views_rebuilt

.PHONY: views-rebuilt
views-rebuilt:
	@mkdir -p $(VIEWS_REBUILT)
	$(PYTHON) views/gen_sram_views.py $(VIEWS_REBUILT)
	$(PYTHON) views/gen_pll_views.py $(VIEWS_REBUILT)
