#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

EXCEPTIONS = {"create_generated_clock", "set_case_analysis", "set_clock_groups", "set_disable_timing",
              "set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path"}
OBJECT_FLAGS = {"-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to",
                "-rise_through", "-fall_through", "-source", "-master_clock", "-group"}
FOREIGN = re.compile(r"^\s*source\b|at_mean_arrival|mean_clock_arrival|clock_arrival::|/opt/")


def balanced(text):
    return text.count("{") == text.count("}") and text.count("[") == text.count("]")


def words(text):
    found = []
    word = ""
    depth = 0
    for char in text:
        if char in "{[":
            depth += 1
        elif char in "}]":
            depth -= 1
        if char.isspace() and depth == 0:
            if word:
                found.append(word)
            word = ""
        else:
            word += char
    if word:
        found.append(word)
    return found


def commands(lines):
    """Each command with its first and last line and the comment block above it. A command
    right below another one shares its block."""
    found = []
    pending = []
    reason = []
    text = ""
    first = 0
    for number, line in enumerate(lines):
        stripped = line.strip()
        if not text:
            if not stripped:
                pending, reason = [], []
                continue
            if stripped.startswith("#"):
                pending.append(stripped.lstrip("#").strip())
                continue
            first = number
        text += " " + stripped.rstrip("\\")
        if stripped.endswith("\\") or not balanced(text):
            continue
        if pending:
            reason, pending = pending, []
        found.append((words(text), first, number, reason))
        text = ""
    return found


def annotated(parts):
    if parts[0] == "set_timing_derate":
        return any(word.startswith("[") for word in parts)
    return parts[0] in EXCEPTIONS


def label_dropped(block):
    """The block without its leading label, a few words without a period."""
    if len(block) > 1 and not block[0].endswith(".") and len(block[0].split()) <= 5:
        return block[1:]
    return block


def source_exceptions(path):
    found = []
    with open(path) as handle:
        lines = handle.readlines()
    for parts, _, _, reason in commands(lines):
        if parts[0] == "source" and len(parts) == 2 and not os.path.isabs(parts[1]):
            found += source_exceptions(parts[1])
        elif annotated(parts):
            found.append((parts, label_dropped(reason), path))
    return found


def objects(word):
    names = []
    kind = None
    for token in re.findall(r"\{[^}]*\}|[^\s\[\]{}]+", word):
        if token.startswith("get_"):
            kind = token[4:]
        elif token != "list" and not token.startswith("-") and kind:
            names += ["%s:%s" % (kind, name) for name in token.strip("{}").split()]
    return names


def signature(parts):
    flags = set()
    named = {}
    name = None
    previous = ""
    for word in parts[1:]:
        if re.match(r"^-[a-z_]+$", word):
            flags.add(word)
            previous = word
        elif word.startswith("["):
            named.setdefault(previous if previous in OBJECT_FLAGS else "", []).extend(objects(word))
        elif previous == "-name":
            name = word
    return flags, named, name


def glob(item, pattern):
    """SDC patterns know only * and ?, so brackets in names match themselves."""
    pattern = re.sub(r"([\[\]])", r"[\1]", pattern)
    return fnmatch.fnmatchcase(item, pattern)


def matches(written, source):
    if written[0] != source[0]:
        return False
    flags, named, name = signature(written)
    source_flags, source_named, source_name = signature(source)
    if written[0] == "create_generated_clock":
        return name == source_name
    if flags != source_flags or set(named) != set(source_named):
        return False
    return any(glob(item, pattern)
               for key in named for item in named[key] for pattern in source_named[key])


def covered(written, sources):
    if written[0] == "create_generated_clock":
        return bool(sources)
    _, named, _ = signature(written)
    for key, items in named.items():
        for item in items:
            if not any(glob(item, pattern)
                       for source in sources for pattern in signature(source)[1].get(key, [])):
                return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("written", help="the SDC that write_sdc gave")
    parser.add_argument("source", help="the mode's committed SDC")
    parser.add_argument("output")
    parser.add_argument("--header", action="append", default=[])
    arguments = parser.parse_args()

    with open(arguments.written) as handle:
        lines = handle.read().splitlines()
    sources = source_exceptions(arguments.source)
    errors = []

    # nothing from the sign-off installation
    for line in lines:
        if FOREIGN.search(line):
            errors.append("not self-contained: %s" % line.strip())

    # reasons above each exception
    output = []
    used = set()
    done = 0
    last = None
    seen = set()
    for parts, first, final, _ in commands(lines):
        output += lines[done:first]
        block = lines[first:final + 1]
        done = final + 1
        text = "\n".join(block)
        if text in seen:
            continue
        seen.add(text)
        if annotated(parts):
            found = [index for index, source in enumerate(sources) if matches(parts, source[0])]
            if not found or not covered(parts, [sources[index][0] for index in found]):
                errors.append("no committed exception for: %s" % " ".join(parts))
            reasons = []
            for index in found:
                used.add(index)
                if not sources[index][1]:
                    errors.append("%s: no reason above %s" % (sources[index][2], " ".join(sources[index][0])))
                elif sources[index][1] not in reasons:
                    reasons.append(sources[index][1])
            if reasons != last:
                output += ["# " + line for reason in reasons for line in reason]
            last = reasons
        output += block
    output += lines[done:]

    # nothing lost in writing
    for index, (parts, _, path) in enumerate(sources):
        if index not in used:
            errors.append("%s: %s is missing from the written SDC" % (path, " ".join(parts)))

    if errors:
        for error in errors:
            print("sdc_reasons: FAIL %s" % error)
        return 1

    banner = 0
    while banner < len(output) and output[banner].startswith("#"):
        banner += 1
    output[banner:banner] = ["# " + line for line in arguments.header]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(output) + "\n")
    print("sdc_reasons: %s written, %d committed exceptions and derates with their reasons"
          % (arguments.output, len(used)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
