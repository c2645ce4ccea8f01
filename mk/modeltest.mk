MODELTEST_BUILD := $(BUILD)/modeltest
MODELTEST_ENV = EQMODEL=$(abspath $(EQMODEL)) MODELTEST_CACHE=$(abspath $(MODELTEST_BUILD))/cache \
    MODELTEST_WORK=$(abspath $(MODELTEST_BUILD))/work PYTHONDONTWRITEBYTECODE=1

.PHONY: test-modeltest modeltest-faults modeltest-reference-faults modeltest-cases

# the reference results are cached by the content of reference.py and of each case
test-modeltest: $(EQMODEL) $(VENV)/.stamp
	$(MODELTEST_ENV) $(PYTHON) -m pytest -q -p no:cacheprovider tests/model

modeltest-faults: $(VENV)/.stamp
	$(PYTHON) tests/model/faults.py --build $(MODELTEST_BUILD) --python $(abspath $(PYTHON)) --jobs 3

# each fault is a copy of the reference with one rule changed, which its cases must tell apart
modeltest-reference-faults: $(VENV)/.stamp
	$(MODELTEST_ENV) $(PYTHON) tests/model/reference_faults.py --build $(MODELTEST_BUILD) --python $(abspath $(PYTHON)) --jobs 2

modeltest-cases:
	$(PYTHON_SYS) tests/model/stimulus.py

CI_TARGETS += test-modeltest modeltest-faults
