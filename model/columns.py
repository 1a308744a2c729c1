# Synthetic database columns from fixed seeds
import datetime
import random
import struct

CITIES = [
    "AMSTERDAM", "ATHENS", "BERLIN", "BOGOTA", "CAIRO", "CHICAGO", "DELHI", "DUBLIN",
    "HELSINKI", "JAKARTA", "LAGOS", "LIMA", "LISBON", "MADRID", "MANILA", "MONTREAL",
    "NAIROBI", "OSAKA", "OSLO", "PRAGUE", "QUITO", "SANTIAGO", "SEOUL", "TORONTO",
    "VIENNA", "WARSAW", "ZURICH",
]
STATUS = ["SHIPPED", "PENDING", "DELIVERED", "RETURNED", "CANCELLED", "ON HOLD"]
MODES = ["AIR", "RAIL", "TRUCK", "SHIP", "MAIL", "FOB", "REG AIR"]
WORDS = [
    "quickly", "final", "deposits", "regular", "accounts", "sleep", "carefully", "ironic",
    "packages", "express", "requests", "furiously", "pending", "theodolites", "blithely",
    "instructions", "bold", "foxes", "among", "the", "even", "platelets", "special", "unusual",
]


def zipf_choice(rng, items, skew=1.2):
    weights = [1.0 / (rank + 1) ** skew for rank in range(len(items))]
    return rng.choices(items, weights)[0]


def sorted_keys(rng, size):
    """Ascending order keys as decimal text, one per line, with small random gaps."""
    out = bytearray()
    key = rng.randrange(1_000_000, 9_000_000)
    while len(out) < size:
        key += rng.choice((1, 1, 1, 2, 3, 5, 8, 13, 32))
        out += b"%d\n" % key
    return bytes(out[:size])


def dates(rng, size):
    """Ship dates as ISO text, mostly ascending, runs of equal days."""
    out = bytearray()
    day = datetime.date(2019, 1, 1) + datetime.timedelta(days=rng.randrange(1500))
    while len(out) < size:
        if rng.random() < 0.3:
            day += datetime.timedelta(days=rng.choice((1, 1, 2, -1, 7)))
        out += day.isoformat().encode() + b"|"
    return bytes(out[:size])


def categories(rng, size):
    """Low-cardinality strings: city and status, skewed."""
    out = bytearray()
    while len(out) < size:
        out += zipf_choice(rng, CITIES).encode() + b","
        out += zipf_choice(rng, STATUS, 1.5).encode() + b"\n"
    return bytes(out[:size])


def decimals(rng, size):
    """Prices as text with two decimals, and discount and tax columns."""
    out = bytearray()
    while len(out) < size:
        price = rng.randrange(90_000, 11_000_000)
        discount = rng.randrange(0, 11)
        tax = rng.randrange(0, 9)
        out += b"%d.%02d|0.%02d|0.%02d\n" % (price // 100, price % 100, discount, tax)
    return bytes(out[:size])


def binary_quantities(rng, size):
    """Little-endian 32-bit quantities and 16-bit part numbers, as in a fixed-width page."""
    out = bytearray()
    part = rng.randrange(1, 20000)
    while len(out) < size:
        if rng.random() < 0.2:
            part = rng.randrange(1, 20000)
        out += struct.pack("<IHH", rng.randrange(1, 51), part, rng.choice((0, 0, 1, 7)))
    return bytes(out[:size])


def lineitems(rng, size):
    """Mixed rows: key, part, quantity, price, flags, date, mode and a comment."""
    out = bytearray()
    order = rng.randrange(100_000, 900_000)
    day = datetime.date(2020, 3, 1)
    while len(out) < size:
        if rng.random() < 0.25:
            order += rng.randrange(1, 6)
            day += datetime.timedelta(days=rng.randrange(0, 2))
        price = rng.randrange(100_000, 10_000_000)
        comment = b" ".join(zipf_choice(rng, WORDS, 0.8).encode()
                            for _ in range(rng.randrange(2, 5)))
        out += b"%d|%d|%d|%d.%02d|%s|%s|%s|%s\n" % (
            order, rng.randrange(1, 2000), rng.randrange(1, 51), price // 100, price % 100,
            rng.choice((b"N|O", b"R|F", b"A|F")), day.isoformat().encode(),
            zipf_choice(rng, MODES).encode(), comment)
    return bytes(out[:size])


GENERATORS = {
    "keys": sorted_keys,
    "dates": dates,
    "categories": categories,
    "decimals": decimals,
    "quantities": binary_quantities,
    "lineitems": lineitems,
}


def column(kind, seed, size):
    return GENERATORS[kind](random.Random(seed), size)


def mixed(seed, size, kinds=("lineitems", "decimals", "keys", "dates", "categories", "quantities"),
          piece=6000):
    """Pieces of several column kinds back to back, as a page holding several columns."""
    rng = random.Random(seed)
    out = bytearray()
    while len(out) < size:
        kind = rng.choice(kinds)
        out += GENERATORS[kind](rng, rng.randrange(piece // 2, piece * 2))
    return bytes(out[:size])
