#!/usr/bin/env python3
"""Copy a flat netlist without the named output ports, for an equivalence job whose reference lacks them."""
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
for port in ports:
    text, listed = re.subn(r'(\(|,)\s*' + port + r'\s*(?=[,)])', r'\1', text, count=1)
    text = re.sub(r'\(\s*,', '(', text, count=1)
    text = re.sub(r',\s*\)', ')', text, count=1)
    text = re.sub(r'^\s*assign\s+' + port + r'(\[\d+\])?\s*=.*;\n', '', text, flags=re.M)

    # A layout netlist drives the port from a buffer, which then drives a plain wire
    declaration = re.compile(r'^(\s*)output(\s+(\[[^]]*\]\s*)?' + port + r'\s*;\n)', re.M)
    if re.search(r'\b' + port + r'\b', declaration.sub('', text)):
        text, declared = declaration.subn(r'\1wire\2', text)
    else:
        text, declared = declaration.subn('', text)
    if not (listed and declared):
        sys.exit(f'{source}: no output port {port}')
open(target, 'w').write(text)
