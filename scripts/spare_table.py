import re

HEADER = ["instance", "pin", "net", "use", "rtl"]
USES = {"logic", "register", "buffer", "hold", "rewire"}
SPARE = re.compile(r"^spare_\d+_")


class Table:
    def __init__(self, path):
        self.path = path
        self.rows = []
        self.uses = {}
        self.registers = {}
        self.errors = []


# The connection table of a metal-only change: one row for each pin that the
# change connects. A spare with a row is used; rewire rows move pins of
# cells that are no spares. Every fault is collected, so that a check can
# fail on all of them at once.
def read_table(path):
    table = Table(path)
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        table.errors.append(f"{path} cannot be read: {error.strerror}")
        return table

    header = None
    pins = set()
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = [field.strip() for field in text.split(",")]
        if header is None:
            header = fields
            if fields != HEADER:
                table.errors.append(f"{path}:{number}: header is {text!r}, not {','.join(HEADER)}")
                return table
            continue
        where = f"{path}:{number}"
        if len(fields) != len(HEADER) or '"' in text:
            table.errors.append(f"{where}: {text!r} is not five plain fields")
            continue
        instance, pin, net, use, rtl = fields
        if not instance or not pin or not net:
            table.errors.append(f"{where}: instance, pin and net are required")
            continue
        if use not in USES:
            table.errors.append(f"{where}: use {use!r} is none of {', '.join(sorted(USES))}")
            continue
        if (instance, pin) in pins:
            table.errors.append(f"{where}: {instance}/{pin} has a row already")
            continue
        pins.add((instance, pin))
        spare = bool(SPARE.match(instance))
        if use == "rewire" and spare:
            table.errors.append(f"{where}: {instance} is a spare, so its use is not rewire")
            continue
        if use != "rewire" and not spare:
            table.errors.append(f"{where}: {instance} is no spare, so its use is rewire")
            continue
        if rtl and use != "register":
            table.errors.append(f"{where}: rtl {rtl!r} on a row of use {use}")
            continue
        if use != "rewire":
            if table.uses.setdefault(instance, use) != use:
                table.errors.append(f"{where}: {instance} is used as {table.uses[instance]} on an earlier row")
                continue
        if rtl:
            if table.registers.setdefault(instance, rtl) != rtl:
                table.errors.append(f"{where}: {instance} pairs with {table.registers[instance]} on an earlier row")
                continue
        table.rows.append((number, instance, pin, net, use, rtl))

    if header is None:
        table.errors.append(f"{path} has no header line")
    paired = {}
    for instance, rtl in sorted(table.registers.items()):
        if rtl in paired:
            table.errors.append(f"{path}: {paired[rtl]} and {instance} both pair with {rtl}")
        paired.setdefault(rtl, instance)
    for instance, use in sorted(table.uses.items()):
        if use == "register" and instance not in table.registers:
            table.errors.append(f"{path}: register {instance} names no RTL register in the rtl column")
    return table
