# Helpers for tests of the model

from .classifier import shares_stub


def pairwise_ghost_busting(ranked):
    # Drop a candidate that shares a stub with any better one, dropped or not
    kept = []
    for index, candidate in enumerate(ranked):
        if not any(shares_stub(candidate.mask, better.mask) for better in ranked[:index]):
            kept.append(candidate)
    return kept
