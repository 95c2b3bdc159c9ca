# ==============================================================
# Makefile
# Build and check targets of dubline_hao
# ==============================================================

.DEFAULT_GOAL := place

include flow/flow.mk
