# Planted defects

import pytest

import test_classifier
import test_formats
import test_network
from reference import DEFECTS, Reference

CHECKS = [function for module in (test_formats, test_classifier, test_network)
          for name, function in vars(module).items()
          if name.startswith("test_") and hasattr(function, "defects")]

PAIRS = [(check, defect) for check in CHECKS for defect in check.defects]


def name(value):
    return getattr(value, "__name__", str(value))


@pytest.mark.parametrize("check", CHECKS, ids=name)
def test_clean_reference_passes(check):
    check(Reference())


@pytest.mark.parametrize("check, defect", PAIRS, ids=name)
def test_defect_is_caught(check, defect):
    with pytest.raises(AssertionError):
        check(Reference(defect))


def test_every_defect_has_a_check():
    claimed = {defect for check in CHECKS for defect in check.defects}
    assert claimed == set(DEFECTS)
