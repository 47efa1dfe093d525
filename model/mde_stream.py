# Stream files and synthetic traffic

import argparse
import json
import math
import random
import sys

from model.mde_model import CoreReset, Macroblock, Table, TableLoad

FORMAT = "cliffrose-mde-stream"


def event_to_json(event):
    if isinstance(event, TableLoad):
        table = event.table
        return {"event": "table", "lambdas": list(table.lambdas),
                "skip_threshold": table.skip_threshold,
                "intra_threshold": table.intra_threshold,
                "width_minus_1": table.width_minus_1}
    if isinstance(event, CoreReset):
        return {"event": "reset"}
    return {"event": "mb", "tag": event.tag, "mb_x": event.mb_x, "mb_y": event.mb_y,
            "frame_start": int(event.frame_start), "roi": event.roi, "qp": event.qp,
            "cand": [list(vector) for vector in event.cand], "pixels": event.pixels,
            "patches": event.patches}


def event_from_json(record):
    kind = record.get("event")
    if kind == "table":
        if "ring" in record:
            return TableLoad(Table.from_ring(int(str(record["ring"]), 0)))
        return TableLoad(Table(lambdas=record.get("lambdas", (20, 16, 12, 8)),
                               skip_threshold=record.get("skip_threshold", 0),
                               intra_threshold=record.get("intra_threshold", 0),
                               width_minus_1=record.get("width_minus_1", 119)))
    if kind == "reset":
        return CoreReset()
    if kind == "mb":
        return Macroblock(tag=record["tag"], mb_x=record["mb_x"], mb_y=record["mb_y"],
                          frame_start=record.get("frame_start", 0), roi=record["roi"],
                          qp=record["qp"], cand=record["cand"], pixels=record["pixels"],
                          patches=record["patches"])
    raise ValueError(f"unknown stream event {kind!r}")


def read_stream(path):
    with open(path) as handle:
        document = json.load(handle)
    records = document["events"] if isinstance(document, dict) else document
    return [event_from_json(record) for record in records]


def write_stream(path, events):
    document = {"format": FORMAT, "events": [event_to_json(event) for event in events]}
    with open(path, "w") as handle:
        json.dump(document, handle, separators=(",", ":"))
        handle.write("\n")


# Synthetic pictures

def _texture(rng, height, width):
    waves = [(rng.uniform(0.02, 0.3), rng.uniform(0.02, 0.3), rng.uniform(0, 6.3),
              rng.uniform(10, 40)) for _ in range(5)]
    picture = []
    for y in range(height):
        row = []
        for x in range(width):
            value = 128 + sum(amplitude * math.sin(fy * y + fx * x + phase)
                              for fy, fx, phase, amplitude in waves)
            row.append(min(255, max(0, int(value + rng.gauss(0, 6)))))
        picture.append(row)
    return picture


def _pixel(picture, y, x):
    y = min(max(y, 0), len(picture) - 1)
    x = min(max(x, 0), len(picture[0]) - 1)
    return picture[y][x]


def synthetic_stream(count, seed=1, width=20, height=None, reset_at=None):
    rng = random.Random(seed)
    if height is None:
        height = max(1, (count + width - 1) // width)
    per_frame = width * height
    events = [TableLoad(Table(width_minus_1=width - 1))]
    reference = _texture(rng, 16 * height, 16 * width)
    tag = 0
    produced = 0
    frame = 0
    while produced < count:
        # Move the scene, with one object moving on its own and one patch of new content
        pan = (rng.randint(-3, 3), rng.randint(-2, 2))
        object_motion = (rng.randint(-6, 6), rng.randint(-6, 6))
        object_box = (rng.randrange(height), rng.randrange(width))
        current = []
        for y in range(16 * height):
            row = []
            for x in range(16 * width):
                in_object = (abs(y // 16 - object_box[0]) <= 1
                             and abs(x // 16 - object_box[1]) <= 1)
                dx, dy = object_motion if in_object else pan
                if frame % 3 == 2 and not in_object:
                    dx, dy = 0, 0
                value = _pixel(reference, y + dy, x + dx)
                if in_object:
                    value += rng.randint(-3, 3)
                row.append(min(255, max(0, value)))
            current.append(row)
        for _ in range(max(1, width * height // 12)):
            fresh_y, fresh_x = rng.randrange(height), rng.randrange(width)
            level = rng.randint(30, 220)
            slope = (rng.randint(-3, 3), rng.randint(-3, 3))
            for y in range(16):
                for x in range(16):
                    value = level + slope[0] * y + slope[1] * x + rng.randint(-2, 2)
                    current[16 * fresh_y + y][16 * fresh_x + x] = min(255, max(0, value))

        if frame > 0 and rng.random() < 0.5:
            events.append(TableLoad(Table(lambdas=[rng.randint(4, 60) for _ in range(4)],
                                          skip_threshold=rng.choice((0, 0, 4, 40)),
                                          intra_threshold=rng.choice((0, 0, 50, 400)),
                                          width_minus_1=width - 1)))

        for index in range(min(per_frame, count - produced)):
            # Reload the table after a reset, which restores the defaults
            if reset_at is not None and produced == reset_at:
                events.append(CoreReset())
                events.append(TableLoad(Table(width_minus_1=width - 1)))
            mb_y, mb_x = divmod(index, width)
            in_object = abs(mb_y - object_box[0]) <= 1 and abs(mb_x - object_box[1]) <= 1
            motion = object_motion if in_object else pan
            if frame % 3 == 2 and not in_object:
                motion = (0, 0)
            cand0 = (motion[0] + rng.choice((0, 0, 0, 1, -1)), motion[1] + rng.choice((0, 0, 1)))
            cand1 = rng.choice(((0, 0), pan, object_motion,
                                (rng.randint(-20, 20), rng.randint(-20, 20))))
            roi = rng.choice((1, 2, 3)) if in_object or rng.random() < 0.2 else 0
            qp = rng.choice((rng.randint(18, 44), rng.randint(0, 63)))
            pixels = [current[16 * mb_y + y][16 * mb_x:16 * mb_x + 16] for y in range(16)]
            patches = [[[_pixel(reference, 16 * mb_y + cy - 4 + r, 16 * mb_x + cx - 4 + c)
                         for c in range(24)] for r in range(24)] for cx, cy in (cand0, cand1)]
            events.append(Macroblock(tag=tag, mb_x=mb_x, mb_y=mb_y, frame_start=int(index == 0),
                                     roi=roi, qp=qp, cand=[cand0, cand1], pixels=pixels,
                                     patches=patches))
            tag = (tag + 1) % 16
            produced += 1
        reference = current
        frame += 1
    return events


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write a synthetic Cliffrose-MDE stream")
    parser.add_argument("output", help="JSON stream file to write")
    parser.add_argument("--count", type=int, default=300, help="macroblocks")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--width", type=int, default=20, help="frame width in macroblocks")
    parser.add_argument("--height", type=int, help="frame height in macroblocks")
    parser.add_argument("--reset-at", type=int, help="core reset before this macroblock")
    args = parser.parse_args(argv)
    events = synthetic_stream(args.count, args.seed, args.width, args.height, args.reset_at)
    write_stream(args.output, events)
    print(f"wrote {args.count} macroblocks in {len(events)} events to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
