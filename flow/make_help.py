import argparse
import re
import textwrap

RULE = re.compile(r"^([^\s#:=][^:=#]*?)\s*(?:&:|::?)(?!=)")
ASSIGNMENT = re.compile(r"^(?:override\s+|export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(?:[:?+!]?=|::=)")
TARGET = re.compile(r"^[A-Za-z][A-Za-z0-9_.%-]*$")


def logical_lines(path):
    """Lines of a make file with backslash continuations joined, blank lines kept."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    joined, pending = [], ""
    for line in lines:
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        joined.append(pending + line)
        pending = ""
    return joined


def targets_of(path):
    """Each explicit target of a file with the comment that describes it.

    A rule takes the comment of its own paragraph. A rule without one takes an earlier comment
    only where that comment heads a group: it stands alone before a blank line and the rule is
    the first after it, or it heads variables that the rule's recipe uses."""
    lines = logical_lines(path)
    found = []
    comment = None
    paragraph_open = False
    paragraph_content = False
    lone = False
    group_variables = set()
    in_define = False
    index = 0
    while index < len(lines):
        line = lines[index]
        index += 1
        if in_define:
            in_define = not line.startswith("endef")
            continue
        if line.startswith("define "):
            in_define = True
            continue
        if not line.strip():
            lone = lone or (paragraph_open and not paragraph_content)
            paragraph_open = False
            continue
        if line.startswith("#"):
            block = [line.lstrip("#").strip()]
            while index < len(lines) and lines[index].startswith("#"):
                block.append(lines[index].lstrip("#").strip())
                index += 1
            comment = " ".join(part for part in block if part)
            paragraph_open, paragraph_content, lone = True, False, False
            group_variables = set()
            continue
        if line.startswith("\t"):
            continue
        paragraph_content = True
        assignment = ASSIGNMENT.match(line)
        if assignment:
            if paragraph_open:
                group_variables.add(assignment.group(1))
            continue
        rule = RULE.match(line)
        if not rule or "$" in rule.group(1):
            continue
        names = [name for name in rule.group(1).split() if TARGET.match(name) and not name.startswith(".")]
        recipe = []
        while index < len(lines) and lines[index].startswith("\t"):
            recipe.append(lines[index])
            index += 1
        if not names:
            continue
        uses_group = any(f"$({variable})" in " ".join(recipe) for variable in group_variables)
        described = comment if paragraph_open or lone or uses_group else None
        lone = False
        for name in names:
            found.append((name.replace("%", "NAME"), described))
    return found


def main():
    parser = argparse.ArgumentParser(description="Every make target with the comment above it or its group.")
    parser.add_argument("files", nargs="+", help="the Makefile and the files it includes, in make's order")
    args = parser.parse_args()

    seen = set()
    for path in args.files:
        entries = []
        for name, described in targets_of(path):
            if name in seen:
                continue
            seen.add(name)
            if entries and entries[-1][1] == described and described is not None:
                entries[-1][0].append(name)
            else:
                entries.append(([name], described))
        if not entries:
            continue
        print(path)
        for names, described in entries:
            print(textwrap.fill(", ".join(names), width=100, initial_indent="  ", subsequent_indent="  ",
                                break_on_hyphens=False))
            if described:
                print(textwrap.fill(described, width=100, initial_indent="      ", subsequent_indent="      ",
                                    break_on_hyphens=False))
        print()


if __name__ == "__main__":
    main()
