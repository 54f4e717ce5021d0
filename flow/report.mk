# Efficiency and resolution report

REPORT_OUT ?= runs

.PHONY: report
report:
	@echo "report: efficiency and resolution of both images from the reference model"
	$(PYTHON) scripts/report.py --out $(REPORT_OUT)
