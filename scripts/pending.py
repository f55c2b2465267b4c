import os

# Misses that the project carries stand in signoff/pending, one row each, under a key whose first
# word names the project check that reads it.
PENDING = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "pending")


def pending_keys(prefix):
    keys = set()
    if os.path.exists(PENDING):
        with open(PENDING) as handle:
            for line in handle:
                words = line.split()
                if words and words[0].startswith(prefix):
                    keys.add(words[0])
    return keys
