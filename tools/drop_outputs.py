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
    text, declared = re.subn(r'^\s*output\s+(\[[^]]*\]\s*)?' + port + r'\s*;\n', '', text, flags=re.M)
    text = re.sub(r'^\s*assign\s+' + port + r'(\[\d+\])?\s*=.*;\n', '', text, flags=re.M)
    if not (listed and declared):
        sys.exit(f'{source}: no output port {port}')
open(target, 'w').write(text)
