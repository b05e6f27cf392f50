import sys
from pathlib import Path

# model import, no bytecode
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
