import re
import sys


def replace_rows(doc, section, lines, first=r"\d"):
    """Write lines over the rows of the first table in a section of a document; the rest stays as it is."""
    with open(doc) as handle:
        text = handle.read()
    found = re.search(rf"^{re.escape(section)}\n=+\n.*?(?=^\S[^\n]*\n[=-]{{3,}}\n|\Z)", text, re.S | re.M)
    table = found and re.search(rf"(?:^ {{3}}{first}.*\n)+", found.group(0), re.M)
    if not table:
        sys.exit(f"{doc}: no table rows in the section {section}")
    start = found.start() + table.start()
    end = found.start() + table.end()
    with open(doc, "w") as handle:
        handle.write(text[:start] + "\n".join(lines) + "\n" + text[end:])
