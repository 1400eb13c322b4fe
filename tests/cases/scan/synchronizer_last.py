import json
import re
import sys

# The host chain's synchronizer first stage trades places with the chain's last register in a copy of the
# chain file.
source, target = sys.argv[1:3]
with open(source) as handle:
    chains = json.load(handle)
registers = chains["chains"][31]["registers"]
first_stage = next(index for index, name in enumerate(registers) if re.search(r"(^|\.)meta_q\b", name))
registers[first_stage], registers[-1] = registers[-1], registers[first_stage]
with open(target, "w") as handle:
    json.dump(chains, handle, indent=1)
