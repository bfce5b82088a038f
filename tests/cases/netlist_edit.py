# ===========================================================================
# netlist_edit.py : pin rewiring in a flat gate netlist
# ===========================================================================

"""Finds a cell instance in a netlist written by synthesis or the router,
reads the net on one of its pins and connects a pin to another net."""

import re


def _block(text, instance):
    """Start and end of the instance's connection list."""
    escaped = re.escape("\\" + instance) + r"\s"
    plain = r"(?<![\w$\\.])" + re.escape(instance) + r"\s"
    pattern = escaped if re.search(r"[^\w]", instance) else plain
    match = re.search(r"^\s*\w+\s+" + pattern + r"\s*\(", text, re.MULTILINE)
    if not match:
        raise ValueError(f"no instance {instance} in the netlist")
    end = text.find(");", match.end())
    if end < 0:
        raise ValueError(f"the connections of {instance} do not end")
    return match.end(), end


def _pin(text, instance, pin):
    start, end = _block(text, instance)
    match = re.compile(r"\." + pin + r"\s*\(\s*((?:\\\S+\s)|[^()\s]*)\s*\)").search(text, start, end)
    if not match:
        raise ValueError(f"{instance} has no pin {pin}")
    return match


def net_of(text, instance, pin):
    return _pin(text, instance, pin).group(1).strip()


def connect(text, instance, pin, net):
    """The text with the instance's pin on the given net."""
    match = _pin(text, instance, pin)
    net_text = net + " " if net.startswith("\\") else net
    return text[:match.start(1)] + net_text + text[match.end(1):]
