# ============================================================================
# conftest.py : import path for the reference model tests
# ============================================================================

import os
import sys

MODEL_DIR = os.path.join(os.path.dirname(__file__), "..", "..", "model")
sys.path.insert(0, os.path.abspath(MODEL_DIR))
