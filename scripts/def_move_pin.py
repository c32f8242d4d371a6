# ----------------------------------------------------------------
# def_move_pin.py : copy of a DEF with one pin on another net
# ----------------------------------------------------------------
# python3 def_move_pin.py INPUT OUTPUT INSTANCE PIN NET

import re
import sys

source, target, instance, pin, net = sys.argv[1:]
text = open(source).read()
nets = text.index("\nNETS ")
head, body = text[:nets], text[nets:]

# DEF escapes the brackets of a flattened name
escaped = re.sub(r"(?<!\\)([\[\]])", r"\\\1", instance)
connection = f"( {escaped} {pin} )"
body, removed = re.subn(r" " + re.escape(connection), "", body, count=1)
body, added = re.subn(r"(\n\s*- " + re.escape(net) + r") ", r"\1 " + connection.replace("\\", "\\\\") + " ", body, count=1)
if removed != 1 or added != 1:
    sys.exit(f"def_move_pin: {instance}/{pin} found {removed} times, net {net} {added} times")
open(target, "w").write(head + body)
