import re
import sys


def port_base(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:].split()[0]
    return re.sub(r"\[.*$", "", token)


def drop_ports(text, module, names):
    pattern = re.compile(r"\bmodule\s+\\?" + re.escape(module) + r"\s*\((.*?)\);", re.S)
    match = pattern.search(text)
    if not match:
        raise SystemExit(f"no module {module}")
    end = text.find("endmodule", match.end())
    ports = [token for token in match.group(1).split(",") if token.strip()]
    kept = [token.strip() for token in ports if port_base(token) not in names]
    dropped = len(ports) - len(kept)
    if not dropped:
        raise SystemExit(f"module {module} has none of the ports {' '.join(names)}")

    header = f"module {module} (" + ",\n    ".join(kept) + ");"
    body = text[match.end():end]
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)(\\?[\w$\[\]]+)\s*;", re.M)

    def to_wire(found):
        if port_base(found.group(3)) in names:
            return f"{found.group(1)}wire{found.group(2).replace('wire ', '')}{found.group(3)} ;"
        return found.group(0)

    body = declaration.sub(to_wire, body)
    return text[:match.start()] + header + body + text[end:], dropped


def main():
    source, target, module, *names = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    text, dropped = drop_ports(text, module, set(names))
    with open(target, "w") as handle:
        handle.write(text)
    print(f"{target}: {dropped} ports of {module} made wires")


if __name__ == "__main__":
    main()
