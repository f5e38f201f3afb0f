# ============================================================================
# conftest.py
# Model path and shared stimulus case fixtures
# ============================================================================

import pathlib
import sys

import pytest

# Fall back on the model of this checkout, after anything on PYTHONPATH.
MODEL_DIRECTORY = pathlib.Path(__file__).resolve().parents[2] / "model"
if str(MODEL_DIRECTORY) not in sys.path:
    sys.path.append(str(MODEL_DIRECTORY))

import support  # noqa: E402


@pytest.fixture(params=support.CASE_NAMES)
def case(request):
    return support.built_case(request.param)
