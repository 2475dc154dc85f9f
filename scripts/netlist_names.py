import re


# Icarus finds no SDF instance whose name holds an escaped divider, and a flat netlist is full of them
# (u_occ_core.u_out_mux). Both files are therefore rewritten with plain names.
def plain_name(raw):
    codes = {".": "_D_", "[": "_L_", "]": "_R_", "$": "_S_", "/": "_P_"}
    return "".join(char if char.isalnum() or char == "_" else codes.get(char, f"_{ord(char):02X}_") for char in raw)


def plain_netlist(source, target):
    original = source.read_text()
    escaped = set(re.findall(r"\\(\S+)", original))
    renamed = {plain_name(name) for name in escaped}
    plain = set(re.findall(r"(?<![\\\w$])[A-Za-z_][\w$]*", re.sub(r"\\\S+", " ", original)))
    if len(renamed) != len(escaped) or renamed & plain:
        raise ValueError(f"plain names for {source} would collide")
    text = re.sub(r"\\(\S+)", lambda match: plain_name(match.group(1)), original)
    target.write_text(text)
    return text


def plain_sdf(source, target):
    text = source.read_text()
    if not re.search(r"\(DIVIDER \.\)", text):
        raise ValueError(f"{source} must use the divider '.' (write_sdf -divider .)")
    text = re.sub(r"(?:\w|\\.)*\\.(?:\w|\\.)*", lambda match: plain_name(re.sub(r"\\(.)", r"\1", match.group(0))), text)
    # OpenSTA leaves the typical value out unless asked, and Icarus annotates the typical one.
    text = re.sub(r"([-\d.]+)::([-\d.]+)", r"\1:\2:\2", text)
    target.write_text(text)
