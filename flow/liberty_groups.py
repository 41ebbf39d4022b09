# ============================================================================
# liberty_groups.py : brace groups of a Liberty file's text
# ============================================================================


def group_end(text, opening):
    """Index just past the brace that closes the one at opening."""
    depth = 0
    for at in range(opening, len(text)):
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                return at + 1
    raise ValueError("a group of the model is not closed")
