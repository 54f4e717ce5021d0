# Model test setup

import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]

# Make otf and the helpers importable from a fresh checkout
for folder in (ROOT / "model", Path(__file__).resolve().parent):
    if str(folder) not in sys.path:
        sys.path.insert(0, str(folder))


class Model:
    """The otf package seen as one flat interface, like the mutant reference."""

    def __init__(self):
        import otf.classifier
        import otf.formats
        import otf.network
        self.modules = (otf.formats, otf.classifier, otf.network)

    def __getattr__(self, name):
        for module in self.modules:
            if hasattr(module, name):
                return getattr(module, name)
        raise AttributeError(f"otf has no {name}")


@pytest.fixture(scope="session")
def api():
    return Model()
