import argparse
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
from check_scan_chains import trace

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("out")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.database)
block = db.getChip().getBlock()
problems = []
chain, _ = trace(block, 0, problems)
if problems or len(chain) < 22:
    sys.exit(f"chain 0 cannot be used: {problems or len(chain)}")


def swap(first, second, pin):
    """Exchanges the nets on one pin of two flops."""
    first_pin, second_pin = first.findITerm(pin), second.findITerm(pin)
    first_net, second_net = first_pin.getNet(), second_pin.getNet()
    first_pin.disconnect()
    second_pin.disconnect()
    first_pin.connect(second_net)
    second_pin.connect(first_net)


# Flops 10 and 20 of chain 0 trade places. Each takes the other's scan input, and the flops after them trade theirs
# too, so the chain keeps its length and only its order changes.
swap(chain[10][0], chain[20][0], "SI")
swap(chain[11][0], chain[21][0], "SI")
odb.write_db(db, args.out)
print(f"chain 0: {chain[10][0].getName()} and {chain[20][0].getName()} swapped")
