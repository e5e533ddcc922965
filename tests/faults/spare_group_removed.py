# deliberate test bug: the cells of spare group 4_4 are taken out of the layout with their pins
import re
import sys
from pathlib import Path

layout = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow/final/muslin_chip.def")
text = layout.read_text()
start = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS", start)
components, count = re.subn(r"\n    - spare_4_4_\w+ \S+ [^\n]*;", "", text[start:end])
if count == 0:
    sys.exit("no spare group 4_4")
components = re.sub(r"^\nCOMPONENTS (\d+) ;", lambda match: f"\nCOMPONENTS {int(match.group(1)) - count} ;",
                    components)
text, pins = re.subn(r" \( spare_4_4_\w+ \w+ \)", "", text[:start] + components + text[end:])
layout.write_text(text)
print(f"took the {count} cells of spare group 4_4 and {pins} of their pins out of the layout")
