"""Reads the macros of LEF files: size, class and pins with their shapes."""


def read_lef_macros(paths):
    """Every MACRO of the LEF files by name:

    {"size": (width, height) or None, "class": word or None,
     "pins": {name: {"direction": word or None, "use": word, "rects": [(x0, y0, x1, y1), ...]}}}

    in um, rectangles as the LEF writes them. A pin without USE is a signal pin, as in LEF. A macro that a later
    file defines again takes the place of the earlier one.
    """
    macros = {}
    for path in paths:
        with open(path) as handle:
            read_lef_file(handle, macros)
    return macros


def read_lef_file(handle, macros):
    macro_name = macro = pin_name = pin = skipped = None
    for line in handle:
        words = line.split()
        if not words:
            continue
        keyword = words[0]

        # property definitions declare MACRO properties, not macros
        if skipped:
            if keyword == "END" and words[1:2] == [skipped]:
                skipped = None
            continue
        if macro is None:
            if keyword == "PROPERTYDEFINITIONS":
                skipped = keyword
            elif keyword == "MACRO":
                macro_name = words[1]
                macro = {"size": None, "class": None, "pins": {}}
                macros[macro_name] = macro
            continue

        # inside a pin
        if pin is not None:
            if keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "RECT":
                numbers = words[3:] if words[1] == "MASK" else words[1:]
                pin["rects"].append(tuple(float(number) for number in numbers[:4]))
            elif keyword == "END" and words[1:2] == [pin_name]:
                pin = None
            continue

        # at macro level
        if keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "CLASS" and macro["class"] is None:
            macro["class"] = words[1]
        elif keyword == "PIN":
            pin_name = words[1]
            pin = {"direction": None, "use": "SIGNAL", "rects": []}
            macro["pins"][pin_name] = pin
        elif keyword == "END" and words[1:2] == [macro_name]:
            macro = None
