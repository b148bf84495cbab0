"""cut_port.py PORT IN OUT: turns an output bus of a flat netlist into an internal wire."""
import re
import sys

port, source, target = sys.argv[1:4]
text = open(source).read()
head, separator, body = text.partition(");")
head, count = re.subn(r"\n\s*%s,?" % re.escape(port), "", head)
head = re.sub(r",\s*$", "", head)
declaration = re.compile(r"output\s+(\[[^\]]+\]\s+)?%s\s*;" % re.escape(port))
body, declared = declaration.subn(lambda match: "wire %s%s_cut;" % (match.group(1) or "", port), body, count=1)
if count != 1 or declared != 1:
    sys.exit("cut_port: %s found %d times in the port list and %d times as an output" % (port, count, declared))
body = re.sub(r"\b%s\[" % re.escape(port), "%s_cut[" % port, body)
body = re.sub(r"\.(\w+)\(%s\)" % re.escape(port), r".\1(%s_cut)" % port, body)
open(target, "w").write(head + separator + body)
