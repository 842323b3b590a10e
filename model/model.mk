# Reference model: tests and generated test cases
PYTHON ?= python3

.PHONY: model-test cases

model-test:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider tests/model

cases:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) tests/gen_cases.py
