#!/usr/bin/env python3

import re
import subprocess
import sys
import tempfile
from pathlib import Path

HERE = Path(__file__).resolve().parent
AS = "riscv64-unknown-elf-as"
LD = "riscv64-unknown-elf-ld"
OBJCOPY = "riscv64-unknown-elf-objcopy"
NM = "riscv64-unknown-elf-nm"
BANNER = "// made by tests/cases/gen.py from {}; do not edit"

KINDS = {"field": 0, "length": 1, "type": 2}
END_STATE = 127


class SourceError(Exception):
    pass


def number(text):
    return int(text, 0)


def register(text):
    match = re.fullmatch(r"x(\d+)", text)
    if not match or int(match.group(1)) > 31:
        raise SourceError(f"bad register {text}")
    return int(match.group(1))


def options(words):
    result = {}
    flags = set()
    for word in words:
        if "=" in word:
            key, value = word.split("=", 1)
            result[key] = value
        else:
            flags.add(word)
    return result, flags


def strip_comment(line):
    return line.split("#", 1)[0].strip()


# PARSE GRAPH

def parse_graph(path):
    states = []
    for number_of_line, raw in enumerate(path.read_text().splitlines(), 1):
        line = strip_comment(raw)
        if not line:
            continue
        words = line.split()
        try:
            if words[0] == "state":
                opts, _ = options(words[2:])
                states.append({"name": words[1], "length": number(opts.get("length", "0")),
                               "next": opts["next"], "entries": []})
            elif words[0] in KINDS:
                if not states:
                    raise SourceError("entry before the first state")
                opts, _ = options(words[1:])
                states[-1]["entries"].append((words[0], opts))
            else:
                raise SourceError(f"unknown keyword {words[0]}")
        except (SourceError, KeyError, ValueError) as error:
            raise SourceError(f"{path.name}:{number_of_line}: {error}") from error

    first_entry = {}
    index = 0
    for state in states:
        if not state["entries"]:
            raise SourceError(f"state {state['name']} has no entries")
        first_entry[state["name"]] = index
        index += len(state["entries"])
    if index > 128:
        raise SourceError(f"{index} entries, the memory holds 128")

    def target(name):
        if name == "end":
            return END_STATE
        if name not in first_entry:
            raise SourceError(f"unknown state {name}")
        return first_entry[name]

    words = []
    for state in states:
        entries = state["entries"]
        has_length = any(kind == "length" for kind, _ in entries)
        for position, (kind, opts) in enumerate(entries):
            last = position == len(entries) - 1
            width = number(opts["width"])
            offset = number(opts["off"])
            if not 1 <= width <= 32 or not 0 <= offset <= 511:
                raise SourceError(f"state {state['name']}: bad width or offset")
            if kind == "type" and position != 0:
                raise SourceError(f"state {state['name']}: type field after the first entry")
            if kind == "length":
                length = (number(opts["shift"]) << 6) | number(opts["add"])
            elif last and not has_length:
                length = state["length"]
            else:
                length = 0
            rule, rule_value, rule_next = 0, 0, 0
            if "rule" in opts:
                value, name = opts["rule"].split(":")
                rule, rule_value, rule_next = 1, number(value), target(name)
            entry = (KINDS[kind] << 62
                     | ((len(entries) - 1 if position == 0 else 0) << 58)
                     | (offset << 49)
                     | ((width - 1) << 44)
                     | (register(opts["dest"]) << 39)
                     | ((target(state["next"]) if last else 0) << 32)
                     | ((length & 0xFF) << 24)
                     | (rule << 23)
                     | ((rule_value & 0xFFFF) << 7)
                     | rule_next)
            words.append(entry)
    return words


# EDIT PROGRAM

OPS = {"end": 0, "set": 1, "csum": 2, "branch": 3, "jump": 4}


def result_register(text):
    match = re.fullmatch(r"res([0-7])", text)
    if not match:
        raise SourceError(f"bad result register {text}")
    return int(match.group(1))


def byte_offset(text):
    if "+" in text:
        immediate, base = text.split("+")
        return number(immediate), result_register(base), 1
    return number(text), 0, 0


def edit_program(path):
    lines = []
    labels = {}
    for number_of_line, raw in enumerate(path.read_text().splitlines(), 1):
        line = strip_comment(raw)
        if not line:
            continue
        match = re.match(r"(\w+):\s*(.*)", line)
        if match:
            labels[match.group(1)] = len(lines)
            line = match.group(2)
        lines.append((number_of_line, line.split()))

    def label(name):
        if name not in labels:
            raise SourceError(f"unknown label {name}")
        return labels[name]

    words = []
    for number_of_line, words_of_line in lines:
        try:
            op = words_of_line[0]
            opts, flags = options(words_of_line[1:])
            fields = {"op": OPS[op]}
            if op == "set":
                fields["rs"] = result_register(words_of_line[1])
                size = number(opts["bytes"])
                if not 1 <= size <= 4:
                    raise SourceError("a SET writes 1 to 4 bytes")
                fields["len"] = size - 1
                fields["imm"], fields["rb"], fields["be"] = byte_offset(opts["at"])
                fields["uip"] = int("uip" in flags)
                fields["ul4"] = int("ul4" in flags)
            elif op == "csum":
                which = words_of_line[1]
                fields["which"] = int(which != "ipv4")
                fields["udp"] = int(which == "udp")
                fields["imm"], fields["rb"], fields["be"] = byte_offset(opts["at"])
            elif op == "branch":
                fields["rs"] = result_register(words_of_line[1])
                fields["bit"] = number(opts["bit"])
                fields["target"] = label(words_of_line[-1])
            elif op == "jump":
                fields["target"] = label(words_of_line[1])
            word = (fields["op"] << 60
                    | fields.get("rs", 0) << 57
                    | fields.get("rb", 0) << 54
                    | fields.get("be", 0) << 53
                    | (fields.get("imm", 0) & 0xFF) << 45
                    | fields.get("len", 0) << 43
                    | fields.get("uip", 0) << 42
                    | fields.get("ul4", 0) << 41
                    | fields.get("which", 0) << 40
                    | fields.get("udp", 0) << 39
                    | fields.get("bit", 0) << 34
                    | fields.get("target", 0) << 27)
            words.append(word)
        except (SourceError, KeyError, ValueError, IndexError) as error:
            raise SourceError(f"{path.name}:{number_of_line}: {error}") from error
    if len(words) > 128:
        raise SourceError(f"{len(words)} instructions, the memory holds 128")
    return words


# CORE PROGRAM

def core_program(path, split_symbols):
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        objfile = folder / "program.o"
        elffile = folder / "program.elf"
        binary = folder / "program.bin"
        subprocess.run([AS, "-march=rv32i", "-mabi=ilp32", "-mno-relax", "-o", str(objfile), str(path)],
                       check=True)
        subprocess.run([LD, "-m", "elf32lriscv", "--no-relax", "-Ttext=0", "-e", "0", "--build-id=none",
                        "-o", str(elffile), str(objfile)], check=True)
        subprocess.run([OBJCOPY, "-O", "binary", "-j", ".text", str(elffile), str(binary)], check=True)
        symbols = subprocess.run([NM, str(elffile)], check=True, capture_output=True, text=True).stdout
        data = binary.read_bytes()
    addresses = {}
    for line in symbols.splitlines():
        fields = line.split()
        if len(fields) == 3:
            addresses[fields[2]] = int(fields[0], 16) // 4
    missing = [symbol for symbol in split_symbols if symbol not in addresses]
    if missing:
        raise SourceError(f"{path.name} has no symbol {missing[0]}")
    if len(data) % 4:
        raise SourceError(f"{path.name} is not a whole number of words")
    words = [int.from_bytes(data[i:i + 4], "little") for i in range(0, len(data), 4)]
    if len(words) > 256:
        raise SourceError(f"{len(words)} words, the memory holds 256")
    return [addresses[symbol] for symbol in split_symbols], words


def write_image(path, source, counts, words, digits):
    lines = [BANNER.format(source)]
    lines += [f"{count:0{digits}x}" for count in counts]
    lines += [f"{word:0{digits}x}" for word in words]
    path.write_text("\n".join(lines) + "\n")


def main():
    try:
        graph = parse_graph(HERE / "parse_graph.txt")
        edits = edit_program(HERE / "edit_program.txt")
        splits, program = core_program(HERE / "flow.S", ["special", "other_modes"])
    except (SourceError, subprocess.CalledProcessError) as error:
        sys.exit(f"gen.py: {error}")
    write_image(HERE / "parse_graph.hex", "parse_graph.txt", [len(graph)], graph, 16)
    write_image(HERE / "edit_program.hex", "edit_program.txt", [len(edits)], edits, 16)
    write_image(HERE / "core_program.hex", "flow.S", splits + [len(program)], program, 8)
    print(f"parse graph {len(graph)} entries, edit program {len(edits)} instructions, "
          f"core program {splits[0]} words, {splits[1]} with the lock holder, {len(program)} in all")


if __name__ == "__main__":
    main()
