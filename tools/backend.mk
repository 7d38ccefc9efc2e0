# GDS: KLayout streams each level, through its Python module or its batch mode.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
KLAYOUT = klayout

# Detailed routing gets a thread count of its own, the other back-end
# stages a smaller one, both pinned.
ROUTE_THREADS ?= 8
STAGE_THREADS ?= 4
